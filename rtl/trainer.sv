// Preamble trainer on the live stream.
// Each live word has one group of four lanes filtered with the trainer's own taps, the group
// moving on by one every word. The error against the preamble reference trains the taps, h1
// and h2 by sign-sign LMS, and y in the present window is matched against the reference to
// tell whether the burst is there at all: a match needs y on the side of the reference symbol
// by more than an eighth of |h0|, and a present burst needs matches of both symbol values.
module trainer #(
  parameter int FFE_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        adv,
  input  logic [95:0] live_data,
  input  logic        trn_load,
  input  logic [39:0] trn_taps,
  input  logic [7:0]  trn_h0,
  input  logic [7:0]  trn_h1,
  input  logic [7:0]  trn_h2,
  input  logic [15:0] trn_ref,
  input  logic [1:0]  trn_group,
  input  logic [3:0]  trn_mask,
  input  logic        trn_pwin,
  input  logic [2:0]  mu_ffe,
  input  logic [2:0]  mu_ch,
  output logic [39:0] trn_b_taps,
  output logic [7:0]  trn_b_h1,
  output logic [7:0]  trn_b_h2,
  output logic        trn_present
);

  localparam int TAPS    = FFE_TAPS;
  localparam int COEFFS  = FFE_TAPS + 2;
  localparam int TAIL    = 6 * (FFE_TAPS - 2);
  localparam int SPAN    = FFE_TAPS + 3;
  localparam int CONTROL = SPAN + 11;

  logic [95+TAIL:0]       held;
  logic [6*(TAPS+15)-1:0] extended;
  logic [31:0]            reference_twice;
  logic [6*SPAN-1:0]      window_next;
  logic [5:0]             reference_next;

  logic [6*SPAN+10:0]     stage_2;
  logic [6*SPAN-1:0]      window;
  logic [5:0]             reference_2;
  logic [3:0]             mask_2;
  logic                   pwin_2;
  logic [SPAN-1:0]        signs_2;
  logic [3*CONTROL-1:0]   control_stages;
  logic [CONTROL-1:0]     control_5;
  logic [5:0]             reference_5;
  logic                   pwin_5;
  logic [3:0]             mask_6;
  logic [SPAN-1:0]        signs_6;

  logic [2:0]             since_load;
  logic                   settled;
  logic [7:0]             h0;
  logic [COEFFS-1:0][7:0] coeff;
  logic [3:0][7:0]        y;
  logic [4:0]             threshold;
  logic [3:0]             agree;
  logic [2:0]             agree_count;
  logic [2:0]             agree_plus;
  logic [4:0]             match_count;
  logic [1:0]             match_plus;
  logic [1:0]             match_minus;
  logic [2:0]             sum_plus;
  logic [2:0]             sum_minus;
  logic [3:0][COEFFS-1:0] plus;
  logic [3:0][COEFFS-1:0] minus;
  logic                   error_gclk;

  // word w and the end of word w-1 during T = w+1
  delay_pipe #(
    .WIDTH (96 + TAIL)
  ) u_held (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .adv     (adv),
    .din     ({held[95 -: TAIL], live_data}),
    .stages  (held)
  );

  // group window and reference, selected when the controls of word w arrive
  assign extended = {live_data[5:0], held[95:0], held[96 +: TAIL]};
  assign window_next = extended[24*trn_group +: 6*SPAN];

  // The reference repeats every 16 symbols, so a[n-1] and a[n-2] of lanes 0 and 1 are
  // taken from lanes 15 and 14 of the same word.
  assign reference_twice = {trn_ref, trn_ref};
  assign reference_next = reference_twice[4*trn_group+14 +: 6];

  delay_pipe #(
    .WIDTH (6 * SPAN + 11)
  ) u_stage_2 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .adv     (adv),
    .din     ({trn_pwin, trn_mask, reference_next, window_next}),
    .stages  (stage_2)
  );

  assign window = stage_2[6*SPAN-1:0];
  assign reference_2 = stage_2[6*SPAN +: 6];
  assign mask_2 = stage_2[6*SPAN+6 +: 4];
  assign pwin_2 = stage_2[6*SPAN+10];

  for (genvar r = 0; r < SPAN; r++) begin : g_sign
    assign signs_2[r] = window[6*r+5];
  end

  // controls of word w, stage k during T = w+2+k
  delay_pipe #(
    .WIDTH (CONTROL),
    .DEPTH (3)
  ) u_control (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .adv     (adv),
    .din     ({pwin_2, mask_2, reference_2, signs_2}),
    .stages  (control_stages)
  );

  assign control_5 = control_stages[2*CONTROL +: CONTROL];
  assign reference_5 = control_5[SPAN +: 6];
  assign pwin_5 = control_5[SPAN+10];

  // Products of words older than S are held off until word S reaches the product stage.
  // The word in the product stage during the load itself is dropped by tap_update.
  always_ff @(posedge clk) begin
    if (rst) begin
      since_load <= 3'd0;
    end else if (adv) begin
      if (trn_load) begin
        since_load <= 3'd1;
      end else if (!settled) begin
        since_load <= since_load + 3'd1;
      end
    end
  end

  assign settled = since_load == 3'd6;

  always_ff @(posedge clk) begin
    if (rst) begin
      h0 <= 8'h20;
    end else if (adv && trn_load) begin
      h0 <= trn_h0;
    end
  end

  // |h0| >> 3: a match needs 8 a[n] y_tr[n] > |h0|, that is a[n] y_tr[n] > threshold
  assign threshold = 5'((h0[7] ? 8'd0 - h0 : h0) >> 3);

  // four filter lanes, y_tr(w) at T = w+5
  for (genvar q = 0; q < 4; q++) begin : g_lane
    logic [6*TAPS-1:0] samples;

    for (genvar j = 0; j < TAPS; j++) begin : g_sample
      assign samples[6*j +: 6] = window[6*(q+TAPS-1-j) +: 6];
    end

    ffe_lane #(
      .FFE_TAPS (FFE_TAPS)
    ) u_lane (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .adv            (adv),
      .samples        (samples),
      .taps           (coeff[TAPS-1:0]),
      .y              (y[q])
    );

    logic signed [8:0] y_wide;
    logic signed [8:0] limit;

    assign y_wide = 9'(signed'(y[q]));
    assign limit = signed'({4'd0, threshold});
    assign agree[q] = reference_5[q+2] ? y_wide > limit : y_wide < -limit;
  end

  // present window matches, in all and for each symbol value up to two
  assign agree_count = 3'(agree[0]) + 3'(agree[1]) + 3'(agree[2]) + 3'(agree[3]);
  assign agree_plus = 3'(agree[0] & reference_5[2]) + 3'(agree[1] & reference_5[3])
                    + 3'(agree[2] & reference_5[4]) + 3'(agree[3] & reference_5[5]);
  assign sum_plus = 3'(match_plus) + agree_plus;
  assign sum_minus = 3'(match_minus) + (agree_count - agree_plus);

  // Counting waits until the window word is newer than the last reset or load.
  always_ff @(posedge clk) begin
    if (rst) begin
      match_count <= 5'd0;
      match_plus <= 2'd0;
      match_minus <= 2'd0;
    end else if (adv) begin
      if (trn_load) begin
        match_count <= 5'd0;
        match_plus <= 2'd0;
        match_minus <= 2'd0;
      end else if (pwin_5 && since_load >= 3'd5) begin
        match_count <= match_count + 5'(agree_count);
        match_plus <= sum_plus >= 3'd2 ? 2'd2 : sum_plus[1:0];
        match_minus <= sum_minus >= 3'd2 ? 2'd2 : sum_minus[1:0];
      end
    end
  end

  assign trn_present = match_count >= 5'd12 && match_plus == 2'd2 && match_minus == 2'd2;

  // error sign at T = w+6, products during T = w+6 into the sign-product registers
  clock_gate u_error_gate (
    .clk     (clk),
    .en      (adv | rst),
    .test_en (scan_en),
    .gclk    (error_gclk)
  );

  always_ff @(posedge error_gclk) begin
    mask_6 <= control_5[SPAN+6 +: 4];
    signs_6 <= control_5[SPAN-1:0];
  end

  for (genvar q = 0; q < 4; q++) begin : g_error
    logic [TAPS-1:0] sample_signs;

    for (genvar j = 0; j < TAPS; j++) begin : g_sign
      assign sample_signs[j] = signs_6[q+TAPS-1-j];
    end

    lms_lane #(
      .FFE_TAPS (FFE_TAPS)
    ) u_error (
      .clk          (error_gclk),
      .y            (y[q]),
      .symbols      ({reference_5[q], reference_5[q+1], reference_5[q+2]}),
      .h0           (h0),
      .h1           (trn_b_h1),
      .h2           (trn_b_h2),
      .sample_signs (sample_signs),
      .enable       (mask_6[q] & settled),
      .plus         (plus[q]),
      .minus        (minus[q])
    );
  end

  // coefficients: taps, then h1 and h2
  for (genvar j = 0; j < COEFFS; j++) begin : g_coeff
    logic       gclk;
    logic [3:0] plus_lanes;
    logic [3:0] minus_lanes;
    logic [7:0] load_value;
    logic [2:0] step;

    for (genvar q = 0; q < 4; q++) begin : g_gather
      assign plus_lanes[q] = plus[q][j];
      assign minus_lanes[q] = minus[q][j];
    end

    assign step = j < TAPS ? mu_ffe : mu_ch;

    if (j < TAPS) begin : g_tap
      assign load_value = trn_taps[8*j +: 8];
    end else if (j == TAPS) begin : g_h1
      assign load_value = trn_h1;
    end else begin : g_h2
      assign load_value = trn_h2;
    end

    clock_gate u_gate (
      .clk     (clk),
      .en      (adv | rst),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    tap_update #(
      .LANES     (4),
      .RESET_TAP (j == 1 ? 8'h40 : 8'h00)
    ) u_update (
      .clk        (gclk),
      .rst        (rst),
      .adv        (adv),
      .load       (trn_load),
      .load_value (load_value),
      .plus       (plus_lanes),
      .minus      (minus_lanes),
      .mu         (step),
      .tap        (coeff[j])
    );
  end

  // broadcast values
  for (genvar j = 0; j < 5; j++) begin : g_b_tap
    assign trn_b_taps[8*j +: 8] = j < TAPS ? coeff[j] : 8'h00;
  end

  assign trn_b_h1 = coeff[TAPS];
  assign trn_b_h2 = coeff[TAPS+1];

endmodule
