// Two-state reduced-state Viterbi detector with per-survivor feedback of a[n-2].
// Block t runs 32 trellis steps over the last half of word t-1, word t and the first half of
// word t+1, in 16 stages of two steps, and decides the 16 symbols of word t with their soft
// values. The warm-up and look-ahead words are taken from the registers of the neighbouring
// blocks, which sit one stage ahead and one stage behind, so only word t travels with a block.
module mlse (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         adv,
  input  logic [127:0] y_data,
  input  logic         y_delim,
  input  logic         y_last,
  input  logic [3:0]   y_lane,
  input  logic [7:0]   h0,
  input  logic [7:0]   h1,
  input  logic [7:0]   h2,
  input  logic [15:0]  pattern,
  input  logic [1:0]   soft_scale,
  output logic [15:0]  det_dec,
  output logic [79:0]  det_soft,
  output logic [127:0] det_y,
  output logic         det_delim,
  output logic         det_last
);

  logic [127:0] y_hold;
  logic [3:0]   lane_hold;
  logic [37:0]  flags;
  logic         delim_hold;
  logic [19:0]  pair;
  logic [39:0]  level;
  logic [31:0]  pattern_shift;
  logic [15:0]  rotated;
  logic [23:0]  forced;
  logic [23:0]  known;
  logic         slicer;
  logic [71:0]  first_options;
  logic [71:0]  second_options;
  logic         block_slicer;
  logic [71:0]  block_first;
  logic [71:0]  block_second;
  logic [39:0]  block_level;
  logic [127:0] block_y;
  logic [21:0]  block_forced;
  logic [21:0]  block_known;
  logic [8:0]   gap_final;
  logic [31:0]  window_older;
  logic [31:0]  window_final;
  logic [15:0]  decision;
  logic [79:0]  soft_signed;

  // stage buses, index s is the register in front of stage s
  logic [35:0]  candidates_bus    [17];
  logic [5:0]   pred_bus          [17];
  logic [3:0]   select_bus        [17];
  logic [71:0]  branch_first_bus  [17];
  logic [71:0]  branch_second_bus [17];
  logic [39:0]  level_bus         [17];
  logic [127:0] y_bus             [17];
  logic [31:0]  forced_bus        [17];
  logic [31:0]  known_bus         [17];
  logic [31:0]  window_bus        [17];
  logic [63:0]  soft_bus          [17];
  logic [4:0]   gap_high_bus      [17];

  // word t while word t+1 is at the input
  delay_pipe #(
    .WIDTH (132),
    .DEPTH (1)
  ) u_hold (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .adv     (adv),
    .din     ({y_lane, y_data}),
    .stages  ({lane_hold, y_hold})
  );

  // delimiter and last flags, M = t+6 to t+24
  delay_pipe #(
    .WIDTH      (2),
    .DEPTH      (19),
    .RESETTABLE (1'b1)
  ) u_flags (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .adv     (adv),
    .din     ({y_last, y_delim}),
    .stages  (flags)
  );

  assign delim_hold = flags[0];
  assign det_delim = flags[36];
  assign det_last = flags[37];

  // channel levels h0 + s h1 + b h2, index {s, b}
  assign pair[19:10] = {{2{h0[7]}}, h0} + {{2{h1[7]}}, h1};
  assign pair[9:0] = {{2{h0[7]}}, h0} - {{2{h1[7]}}, h1};

  for (genvar index = 0; index < 4; index++) begin : g_level
    localparam int SIDE = index / 2;

    if (index % 2 == 1) begin : g_plus
      assign level[index*10 +: 10] = pair[SIDE*10 +: 10] + {{2{h2[7]}}, h2};
    end else begin : g_minus
      assign level[index*10 +: 10] = pair[SIDE*10 +: 10] - {{2{h2[7]}}, h2};
    end
  end

  // preamble symbols of the delimiter block
  assign pattern_shift = {pattern, pattern} << lane_hold;
  assign rotated = pattern_shift[31:16];

  for (genvar step = 0; step < 24; step++) begin : g_preamble
    if (step < 8) begin : g_warm_up
      assign forced[step] = delim_hold;
    end else begin : g_payload_word
      assign forced[step] = delim_hold && lane_hold > 4'(step - 8);
    end

    assign known[step] = rotated[(step + 8) % 16];
  end

  // Branches of steps 0 and 1, straight from the taps because they arrive in this cycle.
  // Block t-1 is in the block register now, with the slicer symbol in lane 6.
  assign slicer = ~block_y[6*8 + 7];

  branch_unit #(
    .TAPS (1'b1)
  ) u_first_branch (
    .y      (block_y[8*8 +: 8]),
    .level  ('0),
    .h0     (h0),
    .h1     (h1),
    .h2     (h2),
    .forced (forced[0]),
    .known  (known[0]),
    .branch (first_options)
  );

  branch_unit #(
    .TAPS (1'b1)
  ) u_second_branch (
    .y      (block_y[9*8 +: 8]),
    .level  ('0),
    .h0     (h0),
    .h1     (h1),
    .h2     (h2),
    .forced (forced[1]),
    .known  (known[1]),
    .branch (second_options)
  );

  // block register, M = t+7
  delay_pipe #(
    .WIDTH (357),
    .DEPTH (1)
  ) u_block (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .adv     (adv),
    .din     ({known[23:2], forced[23:2], y_hold, level, second_options, first_options, slicer}),
    .stages  ({block_known, block_forced, block_y, block_level, block_second, block_first, block_slicer})
  );

  // Both metrics start at 0, and the slicer symbol stands in for the survivor bit of step 0.
  assign candidates_bus[0] = '0;
  assign pred_bus[0] = {{2{~block_slicer}}, {2{block_slicer}}, 2'b00};
  assign select_bus[0] = 4'b0001;
  assign branch_first_bus[0] = block_first;
  assign branch_second_bus[0] = block_second;
  assign level_bus[0] = block_level;
  assign y_bus[0] = block_y;
  assign forced_bus[0] = {8'b0, block_forced, 2'b0};
  assign known_bus[0] = {8'b0, block_known, 2'b0};
  assign window_bus[0] = '0;
  assign soft_bus[0] = '0;
  assign gap_high_bus[0] = '0;

  // ACS stages, M = t+8 to t+23
  for (genvar s = 0; s < 16; s++) begin : g_stage
    logic [127:0] y_following;

    if (s == 0) begin : g_hold
      assign y_following = y_hold;
    end else begin : g_behind
      assign y_following = y_bus[s-1];
    end

    acs_stage #(
      .STAGE (s)
    ) u_acs (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .adv               (adv),
      .soft_scale        (soft_scale),
      .candidates_in     (candidates_bus[s]),
      .pred_in           (pred_bus[s]),
      .select_in         (select_bus[s]),
      .branch_first_in   (branch_first_bus[s]),
      .branch_second_in  (branch_second_bus[s]),
      .level_in          (level_bus[s]),
      .y_in              (y_bus[s]),
      .y_following       (y_following),
      .forced_in         (forced_bus[s]),
      .known_in          (known_bus[s]),
      .window_in         (window_bus[s]),
      .soft_in           (soft_bus[s]),
      .gap_high_in       (gap_high_bus[s]),
      .candidates_out    (candidates_bus[s+1]),
      .pred_out          (pred_bus[s+1]),
      .select_out        (select_bus[s+1]),
      .branch_first_out  (branch_first_bus[s+1]),
      .branch_second_out (branch_second_bus[s+1]),
      .level_out         (level_bus[s+1]),
      .y_out             (y_bus[s+1]),
      .forced_out        (forced_bus[s+1]),
      .known_out         (known_bus[s+1]),
      .window_out        (window_bus[s+1]),
      .soft_out          (soft_bus[s+1]),
      .gap_high_out      (gap_high_bus[s+1])
    );
  end

  // exchanges of steps 30 and 31, final state
  assign gap_final = candidates_bus[16][pred_bus[16][3:2]*9 +: 9];

  always_comb begin
    for (int symbol = 0; symbol < 2; symbol++)
      window_older[symbol*16 +: 16] = pred_bus[16][symbol] ? window_bus[16][31:16] : window_bus[16][15:0];
    for (int symbol = 0; symbol < 2; symbol++)
      window_final[symbol*16 +: 16] = pred_bus[16][2 + symbol] ? window_older[31:16] : window_older[15:0];
  end

  // decisions and signed soft values
  assign decision = gap_final[8] ? window_final[15:0] : window_final[31:16];

  for (genvar lane = 0; lane < 16; lane++) begin : g_soft
    logic [3:0] size;
    logic [4:0] negative;

    assign size = soft_bus[16][lane*4 +: 4];
    assign negative = -{1'b0, size | {3'b0, size == 4'd0}};
    assign soft_signed[lane*5 +: 5] = decision[lane] ? {1'b0, size} : negative;
  end

  // output register, M = t+24
  delay_pipe #(
    .WIDTH (224),
    .DEPTH (1)
  ) u_output (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .adv     (adv),
    .din     ({decision, soft_signed, y_bus[16]}),
    .stages  ({det_dec, det_soft, det_y})
  );

endmodule
