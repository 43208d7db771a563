// One detector stage of two trellis steps, FIRST = 2 STAGE and FIRST + 1.
// The register in front holds the last step of the stage before unresolved (its four gap
// candidates, its predecessors and our first branch metrics for both survivor bits), and we
// resolve it from registered selects. The compares of the second step are made for all four
// outcomes of the first step and picked afterwards. Path exchange trails by two steps, and the
// branch units work for the next stage.
module acs_stage #(
  parameter int STAGE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         adv,
  input  logic [1:0]   soft_scale,
  input  logic [35:0]  candidates_in,
  input  logic [5:0]   pred_in,
  input  logic [3:0]   select_in,
  input  logic [71:0]  branch_first_in,
  input  logic [71:0]  branch_second_in,
  input  logic [39:0]  level_in,
  input  logic [127:0] y_in,
  input  logic [127:0] y_following,
  input  logic [31:0]  forced_in,
  input  logic [31:0]  known_in,
  input  logic [31:0]  window_in,
  input  logic [63:0]  soft_in,
  input  logic [4:0]   gap_high_in,
  output logic [35:0]  candidates_out,
  output logic [5:0]   pred_out,
  output logic [3:0]   select_out,
  output logic [71:0]  branch_first_out,
  output logic [71:0]  branch_second_out,
  output logic [39:0]  level_out,
  output logic [127:0] y_out,
  output logic [31:0]  forced_out,
  output logic [31:0]  known_out,
  output logic [31:0]  window_out,
  output logic [63:0]  soft_out,
  output logic [4:0]   gap_high_out
);

  localparam int FIRST = 2 * STAGE;
  localparam int NEXT = FIRST + 2;
  localparam int AFTER = FIRST + 3;
  localparam bit HAS_NEXT = STAGE < 15;
  localparam bit KEEP_LEVEL = STAGE < 14;

  // Steps FIRST - 2 and FIRST - 1 arrive as predecessors in pred_in. Their path exchanges add
  // the bits of steps FIRST - 3 and FIRST - 2, and the gap after step FIRST - 1 gives a soft value.
  localparam int OLDER_BIT = FIRST - 3;
  localparam int NEWER_BIT = FIRST - 2;
  localparam int PRIOR = FIRST - 1;
  localparam bit OLDER_LIVE = OLDER_BIT >= 8 && OLDER_BIT <= 23;
  localparam int OLDER_LANE = OLDER_LIVE ? OLDER_BIT - 8 : 0;
  localparam bit NEWER_LIVE = NEWER_BIT >= 8 && NEWER_BIT <= 23;
  localparam int NEWER_LANE = NEWER_LIVE ? NEWER_BIT - 8 : 0;
  localparam bit PRIOR_LIVE = PRIOR >= 8 && PRIOR <= 23;
  localparam int PRIOR_LANE = PRIOR_LIVE ? PRIOR - 8 : 0;
  localparam bit FIRST_LIVE = FIRST >= 8 && FIRST <= 23;
  localparam int FIRST_LANE = FIRST_LIVE ? FIRST - 8 : 0;

  // path bits up to step FIRST - 2, soft lanes up to step FIRST
  localparam int KEPT = FIRST < 10 ? 0 : (FIRST > 24 ? 16 : FIRST - 9);
  localparam int DONE = FIRST < 8 ? 0 : (FIRST > 23 ? 16 : FIRST - 7);

  // register layout
  localparam int FORCED_LOW = FIRST + 4;
  localparam int FORCED_BITS = FORCED_LOW < 24 ? 24 - FORCED_LOW : 0;
  localparam int PRED_AT = 36;
  localparam int SELECT_AT = PRED_AT + 6;
  localparam int FIRST_AT = SELECT_AT + 4;
  localparam int SECOND_AT = FIRST_AT + (HAS_NEXT ? 72 : 0);
  localparam int LEVEL_AT = SECOND_AT + (HAS_NEXT ? 72 : 0);
  localparam int Y_AT = LEVEL_AT + (KEEP_LEVEL ? 40 : 0);
  localparam int FORCED_AT = Y_AT + 128;
  localparam int KNOWN_AT = FORCED_AT + FORCED_BITS;
  localparam int WINDOW_AT = KNOWN_AT + FORCED_BITS;
  localparam int SOFT_AT = WINDOW_AT + 2 * KEPT;
  localparam int HIGH_AT = SOFT_AT + 4 * DONE;
  localparam int HIGH_BITS = FIRST_LIVE ? 5 : 0;
  localparam int WIDTH = HIGH_AT + HIGH_BITS;

  // |gap| >> (1 + scale) from the one's complement of a negative gap. A negative gap rounds up
  // when the bits shifted out are all ones, which gives the shift of the true magnitude. Each
  // shift saturates and rounds on its own and the code selects last: the gap is the latest
  // signal of the stage and the code is static, so the select adds one gate to the loop's paths.
  function automatic logic [3:0] saturate(input logic [7:0] shifted, input logic round);
    if ((|shifted[7:4]) || (round && (&shifted[3:0])))
      return 4'd15;
    else
      return shifted[3:0] + 4'(round);
  endfunction

  function automatic logic [3:0] soft_magnitude(input logic [8:0] gap, input logic [1:0] scale);
    logic [7:0]      size;
    logic [3:0][3:0] by_code;

    size = gap[8] ? ~gap[7:0] : gap[7:0];
    by_code[0] = saturate({1'b0, size[7:1]}, gap[8] & size[0]);
    by_code[1] = saturate({2'b0, size[7:2]}, gap[8] & (&size[1:0]));
    by_code[2] = saturate({3'b0, size[7:3]}, gap[8] & (&size[2:0]));
    by_code[3] = saturate({4'b0, size[7:4]}, gap[8] & (&size[3:0]));
    return by_code[scale];
  endfunction

  // Steps 0 to 7 lie in the word before ours and steps 24 to 31 in the word after. During this
  // cycle those words sit in our own output register, one block ahead, and in the register in
  // front of the stage before, one block behind, so neither has to travel with the block.
  function automatic logic [7:0] symbol_y(input int step, input logic [127:0] previous,
                                          input logic [127:0] current, input logic [127:0] following);
    int lane;

    lane = (step + 8) % 16;
    if (step < 8)
      return previous[lane*8 +: 8];
    else if (step < 24)
      return current[lane*8 +: 8];
    else
      return following[lane*8 +: 8];
  endfunction

  // branch options {a, s, b} to metrics {s, a}, survivor bits b of the two old states given
  // separately for the branches to +1 and to -1
  function automatic logic [35:0] select_branch(input logic [71:0] options, input logic [1:0] to_plus,
                                                input logic [1:0] to_minus);
    logic [35:0] branch;

    for (int old = 0; old < 2; old++) begin
      branch[(old*2 + 1)*9 +: 9] = options[(4 + old*2 + int'(to_plus[old]))*9 +: 9];
      branch[old*2*9 +: 9] = options[(old*2 + int'(to_minus[old]))*9 +: 9];
    end
    return branch;
  endfunction

  logic [WIDTH-1:0] stage_d;
  logic [WIDTH-1:0] stage_q;
  logic [1:0]       prior_pred;
  logic [8:0]       gap_start;
  logic [8:0]       gap_mid;
  logic [35:0]      candidates_first;
  logic [1:0]       pred_first;
  logic [7:0]       guess_pred;
  logic [1:0]       pred_second;
  logic [35:0]      candidates_last;
  logic [71:0]      next_options;
  logic [71:0]      after_options;
  logic [31:0]      window_older;
  logic [31:0]      window_newer;
  logic [63:0]      soft_last;

  // The predecessors of step FIRST - 1 are registered three times (plain, inverted in
  // pred_in[5:4] and one-hot in select_in) so that no flop drives a wide fanout. The inverted
  // copy keeps synthesis from merging it with the plain one.
  always_comb begin
    gap_start = '0;
    for (int index = 0; index < 4; index++)
      gap_start = gap_start | (candidates_in[index*9 +: 9] & {9{select_in[index]}});
  end

  assign prior_pred = {select_in[3] | select_in[2], select_in[3] | select_in[1]};

  // first step
  acs_step u_first (
    .gap_in     (gap_start),
    .branch     (select_branch(branch_first_in, pred_in[3:2], ~pred_in[5:4])),
    .pred       (pred_first),
    .candidates (candidates_first),
    .gap_out    (gap_mid)
  );

  // Second step compares for each outcome of the first, which keeps the gap mux and the branch
  // select off the longest path. Only the compare outputs of these copies are used.
  for (genvar outcome = 0; outcome < 4; outcome++) begin : g_guess
    acs_step u_guess (
      .gap_in     (candidates_first[outcome*9 +: 9]),
      .branch     (select_branch(branch_second_in, 2'(outcome), 2'(outcome))),
      .pred       (guess_pred[outcome*2 +: 2]),
      .candidates (),
      .gap_out    ()
    );
  end

  assign pred_second = guess_pred[pred_first*2 +: 2];

  // second step gap candidates
  acs_step u_second (
    .gap_in     (gap_mid),
    .branch     (select_branch(branch_second_in, pred_first, pred_first)),
    .pred       (),
    .candidates (candidates_last),
    .gap_out    ()
  );

  // branches of the next stage
  if (HAS_NEXT) begin : g_next
    branch_unit u_next_branch (
      .y      (symbol_y(NEXT, y_out, y_in, y_following)),
      .level  (level_in),
      .h0     (8'h00),
      .h1     (8'h00),
      .h2     (8'h00),
      .forced (forced_in[NEXT]),
      .known  (known_in[NEXT]),
      .branch (next_options)
    );

    branch_unit u_after_branch (
      .y      (symbol_y(AFTER, y_out, y_in, y_following)),
      .level  (level_in),
      .h0     (8'h00),
      .h1     (8'h00),
      .h2     (8'h00),
      .forced (forced_in[AFTER]),
      .known  (known_in[AFTER]),
      .branch (after_options)
    );
  end else begin : g_no_next
    assign next_options = '0;
    assign after_options = '0;
  end

  // survivor paths, bit j of a state is step 8 + j
  always_comb begin
    for (int symbol = 0; symbol < 2; symbol++) begin
      window_older[symbol*16 +: 16] = pred_in[symbol] ? window_in[31:16] : window_in[15:0];
      if (OLDER_LIVE)
        window_older[symbol*16 + OLDER_LANE] = pred_in[symbol];
    end
  end

  always_comb begin
    for (int symbol = 0; symbol < 2; symbol++) begin
      window_newer[symbol*16 +: 16] = prior_pred[symbol] ? window_older[31:16] : window_older[15:0];
      if (NEWER_LIVE)
        window_newer[symbol*16 + NEWER_LANE] = prior_pred[symbol];
    end
  end

  // soft values
  // The gap of step FIRST comes with the loop's latest signals. It is registered as it is, low
  // bits in its lane's field and high bits after the register's last field, and the next stage
  // scales it, so that the code select stays off the loop.
  always_comb begin
    soft_last = soft_in;
    if (NEWER_LIVE)
      soft_last[NEWER_LANE*4 +: 4] = soft_magnitude({gap_high_in, soft_in[NEWER_LANE*4 +: 4]}, soft_scale);
    if (PRIOR_LIVE)
      soft_last[PRIOR_LANE*4 +: 4] = soft_magnitude(gap_start, soft_scale);
    if (FIRST_LIVE)
      soft_last[FIRST_LANE*4 +: 4] = gap_mid[3:0];
  end

  // stage register
  always_comb begin
    stage_d = '0;
    stage_d[35:0] = candidates_last;
    stage_d[PRED_AT +: 6] = {~pred_second, pred_second, pred_first};
    stage_d[SELECT_AT +: 4] = 4'(1) << pred_second;
    stage_d[Y_AT +: 128] = y_in;
    if (HAS_NEXT) begin
      stage_d[FIRST_AT +: 72] = next_options;
      stage_d[SECOND_AT +: 72] = after_options;
    end
    if (KEEP_LEVEL)
      stage_d[LEVEL_AT +: 40] = level_in;
    for (int j = 0; j < FORCED_BITS; j++) begin
      stage_d[FORCED_AT + j] = forced_in[FORCED_LOW + j];
      stage_d[KNOWN_AT + j] = known_in[FORCED_LOW + j];
    end
    for (int j = 0; j < KEPT; j++) begin
      stage_d[WINDOW_AT + j] = window_newer[j];
      stage_d[WINDOW_AT + KEPT + j] = window_newer[16 + j];
    end
    for (int j = 0; j < 4 * DONE; j++)
      stage_d[SOFT_AT + j] = soft_last[j];
    for (int j = 0; j < HIGH_BITS; j++)
      stage_d[HIGH_AT + j] = gap_mid[4 + j];
  end

  // The high gap bits join the last slice, so that the slices and their clock gates stay.
  delay_pipe #(
    .WIDTH (WIDTH),
    .DEPTH (1),
    .EXTRA (HIGH_BITS)
  ) u_register (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .adv     (adv),
    .din     (stage_d),
    .stages  (stage_q)
  );

  always_comb begin
    candidates_out = stage_q[35:0];
    pred_out = stage_q[PRED_AT +: 6];
    select_out = stage_q[SELECT_AT +: 4];
    y_out = stage_q[Y_AT +: 128];
    branch_first_out = '0;
    branch_second_out = '0;
    level_out = '0;
    if (HAS_NEXT) begin
      branch_first_out = stage_q[FIRST_AT +: 72];
      branch_second_out = stage_q[SECOND_AT +: 72];
    end
    if (KEEP_LEVEL)
      level_out = stage_q[LEVEL_AT +: 40];
    forced_out = '0;
    known_out = '0;
    for (int j = 0; j < FORCED_BITS; j++) begin
      forced_out[FORCED_LOW + j] = stage_q[FORCED_AT + j];
      known_out[FORCED_LOW + j] = stage_q[KNOWN_AT + j];
    end
    window_out = '0;
    soft_out = '0;
    for (int j = 0; j < KEPT; j++) begin
      window_out[j] = stage_q[WINDOW_AT + j];
      window_out[16 + j] = stage_q[WINDOW_AT + KEPT + j];
    end
    for (int j = 0; j < 4 * DONE; j++)
      soft_out[j] = stage_q[SOFT_AT + j];
    gap_high_out = '0;
    for (int j = 0; j < HIGH_BITS; j++)
      gap_high_out[j] = stage_q[HIGH_AT + j];
  end

endmodule
