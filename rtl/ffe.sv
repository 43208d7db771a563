// Main FFE with decision-directed tracking.
// Sixteen lanes filter the delay-line output with the broadcast taps, giving y(t) three cycles
// after word t is complete in the window. The taps, h1 and h2 load from the hand-off tags after
// the delimiter and then track the sign-sign error of the detector's decisions over the payload
// of a present burst. After the last payload word the broadcast values go out as a tap-store word.
module ffe #(
  parameter int FFE_TAPS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         adv,
  input  logic [95:0]  dl_data,
  input  logic [31:0]  dl_tag,
  input  logic [2:0]   mu_ffe,
  input  logic [2:0]   mu_ch,
  input  logic [15:0]  det_dec,
  input  logic [127:0] det_y,
  output logic [127:0] y_data,
  output logic         y_delim,
  output logic         y_last,
  output logic [3:0]   y_lane,
  output logic [7:0]   h0,
  output logic [7:0]   h1,
  output logic [7:0]   h2,
  output logic         wb_valid,
  output logic [7:0]   wb_onu,
  output logic [63:0]  wb_word,
  output logic         evt_absent
);

  localparam int TAPS   = FFE_TAPS;
  localparam int COEFFS = FFE_TAPS + 2;
  localparam int TAIL   = 6 * (FFE_TAPS - 2);

  logic                    tag_delim;
  logic                    tag_last;
  logic [3:0]              tag_lane;
  logic [1:0]              tag_handoff;
  logic                    tag_present;
  logic                    active;
  logic                    present;
  logic                    track;
  logic [7*24-1:0]         tag_stages;
  logic [24:1][6:0]        tag_at;
  logic                    load;
  logic                    capture;
  logic [4:0]              since_load;
  logic                    settling;

  logic [95:0]             word_next;
  logic [95+TAIL:0]        window;
  logic [6*(TAPS+15)-1:0]  extended;
  logic [16*24-1:0]        sign_stages;
  logic [TAPS+15-1:0]      extended_signs;

  logic [3:1][23:0]        handoff;
  logic [7:0]              handoff_onu;
  logic [7:0]              handoff_h0;
  logic [COEFFS-1:0][7:0]  handoff_coeff;

  logic [COEFFS-1:0][7:0]  coeff;

  logic [1:0]              decisions_previous;
  logic [17:0]             decisions;
  logic                    mask_track;
  logic                    mask_delim;
  logic                    mask_last;
  logic [3:0]              mask_lane;
  logic [15:0]             lane_payload;
  logic [15:0]             lane_enable;
  logic                    error_gclk;
  logic [15:0][COEFFS-1:0] plus;
  logic [15:0][COEFFS-1:0] minus;

  logic [63:0]             wb_next;

  // tag fields of word t during M = t
  assign tag_delim = dl_tag[0];
  assign tag_last = dl_tag[1];
  assign tag_lane = dl_tag[5:2];
  assign tag_handoff = dl_tag[7:6];
  assign tag_present = dl_tag[8];

  // burst context
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      present <= 1'b0;
    end else if (adv) begin
      if (tag_delim) begin
        present <= tag_present;
        active <= tag_present & ~tag_last;
      end else if (tag_last) begin
        active <= 1'b0;
      end
    end
  end

  assign track = tag_delim ? tag_present : active;

  // tag pipe, stage k holds word t at M = t+k
  delay_pipe #(
    .WIDTH      (7),
    .DEPTH      (24),
    .RESETTABLE (1'b1)
  ) u_tag_pipe (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .adv     (adv),
    .din     ({track, tag_lane, tag_last, tag_delim}),
    .stages  (tag_stages)
  );

  for (genvar k = 1; k <= 24; k++) begin : g_tag_at
    assign tag_at[k] = tag_stages[7*(k-1) +: 7];
  end

  assign y_delim = tag_at[5][0];
  assign y_last = tag_at[5][1];
  assign y_lane = tag_at[5][5:2];

  // load at the end of M = t_d+1, capture at the end of M = t_l+1
  assign load = tag_at[1][0];
  assign capture = tag_at[1][1] & present;

  // Products of words older than the delimiter are still in the pipe when the taps load.
  // They are held off until the delimiter word reaches the product stage, 24 cycles later.
  // The word in the product stage during the load itself is dropped by tap_update.
  always_ff @(posedge clk) begin
    if (rst) begin
      since_load <= 5'd0;
    end else if (adv) begin
      if (load) begin
        since_load <= 5'd1;
      end else if (since_load != 5'd24) begin
        since_load <= since_load + 5'd1;
      end
    end
  end

  // hand-off bytes of words t_d-3 .. t_d-1
  for (genvar k = 1; k <= 3; k++) begin : g_handoff
    delay_pipe #(
      .WIDTH (24)
    ) u_handoff (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .adv     (adv & (tag_handoff == 2'(k))),
      .din     (dl_tag[31:8]),
      .stages  (handoff[k])
    );
  end

  assign handoff_onu = handoff[1][23:16];
  assign handoff_h0 = handoff[1][15:8];

  // c0 follows ONU, h0, h1 and h2 in the hand-off byte order
  for (genvar j = 0; j < TAPS; j++) begin : g_handoff_tap
    localparam int WORD = (j + 4) / 3 + 1;
    localparam int BYTE = 2 - (j + 4) % 3;

    assign handoff_coeff[j] = handoff[WORD][8*BYTE +: 8];
  end

  assign handoff_coeff[TAPS] = handoff[1][7:0];
  assign handoff_coeff[TAPS+1] = handoff[2][23:16];

  always_ff @(posedge clk) begin
    if (rst) begin
      h0 <= 8'h20;
    end else if (adv && load) begin
      h0 <= handoff_h0;
    end
  end

  // window: word t+1, word t and the end of word t-1 during M = t+2
  delay_pipe #(
    .WIDTH (96)
  ) u_next (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .adv     (adv),
    .din     (dl_data),
    .stages  (word_next)
  );

  delay_pipe #(
    .WIDTH (96 + TAIL)
  ) u_window (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .adv     (adv),
    .din     ({window[95 -: TAIL], word_next}),
    .stages  (window)
  );

  assign extended = {word_next[5:0], window[95:0], window[96 +: TAIL]};

  // filter lanes, y(t) at M = t+5
  for (genvar i = 0; i < 16; i++) begin : g_lane
    logic [6*TAPS-1:0] samples;

    for (genvar j = 0; j < TAPS; j++) begin : g_sample
      assign samples[6*j +: 6] = extended[6*(i+TAPS-1-j) +: 6];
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
      .y              (y_data[8*i +: 8])
    );
  end

  // sample signs, stage k holds word t at M = t+2+k
  delay_pipe #(
    .WIDTH (16),
    .DEPTH (24)
  ) u_sign_pipe (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .adv     (adv),
    .din     ({window[95], window[89], window[83], window[77], window[71], window[65],
               window[59], window[53], window[47], window[41], window[35], window[29],
               window[23], window[17], window[11], window[5]}),
    .stages  (sign_stages)
  );

  // word t+1, word t and the end of word t-1 during M = t+25
  assign extended_signs = {sign_stages[16*21], sign_stages[16*22 +: 16],
                           sign_stages[16*24-1 -: TAPS-2]};

  // decisions of word t-1 for lanes 0 and 1
  always_ff @(posedge clk) begin
    if (adv) begin
      decisions_previous <= det_dec[15:14];
    end
  end

  assign decisions = {det_dec, decisions_previous};

  // payload lanes of word t, registered for M = t+25
  assign mask_track = tag_at[24][6];
  assign mask_delim = tag_at[24][0];
  assign mask_last = tag_at[24][1];
  assign mask_lane = tag_at[24][5:2];
  assign settling = load || since_load < 5'd23;

  for (genvar i = 0; i < 16; i++) begin : g_enable
    assign lane_payload[i] = mask_track & ~settling
                           & (!mask_delim || 4'(i) >= mask_lane)
                           & (!mask_last || mask_lane == 4'd0 || 4'(i) < mask_lane);
  end

  delay_pipe #(
    .WIDTH      (16),
    .RESETTABLE (1'b1)
  ) u_enable (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .adv     (adv),
    .din     (lane_payload),
    .stages  (lane_enable)
  );

  // error sign at M = t+25, products during M = t+25 into the sign-product registers
  clock_gate u_error_gate (
    .clk     (clk),
    .en      (adv | rst),
    .test_en (scan_en),
    .gclk    (error_gclk)
  );

  for (genvar i = 0; i < 16; i++) begin : g_error
    logic [TAPS-1:0] sample_signs;

    for (genvar j = 0; j < TAPS; j++) begin : g_sign
      assign sample_signs[j] = extended_signs[i+TAPS-1-j];
    end

    lms_lane #(
      .FFE_TAPS (FFE_TAPS)
    ) u_error (
      .clk          (error_gclk),
      .y            (det_y[8*i +: 8]),
      .symbols      ({decisions[i], decisions[i+1], decisions[i+2]}),
      .h0           (h0),
      .h1           (h1),
      .h2           (h2),
      .sample_signs (sample_signs),
      .enable       (lane_enable[i]),
      .plus         (plus[i]),
      .minus        (minus[i])
    );
  end

  // coefficients: taps, then h1 and h2
  for (genvar j = 0; j < COEFFS; j++) begin : g_coeff
    logic        gclk;
    logic [15:0] plus_lanes;
    logic [15:0] minus_lanes;
    logic [2:0]  step;

    for (genvar i = 0; i < 16; i++) begin : g_gather
      assign plus_lanes[i] = plus[i][j];
      assign minus_lanes[i] = minus[i][j];
    end

    assign step = j < TAPS ? mu_ffe : mu_ch;

    clock_gate u_gate (
      .clk     (clk),
      .en      (adv | rst),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    tap_update #(
      .LANES     (16),
      .RESET_TAP (j == 1 ? 8'h40 : 8'h00)
    ) u_update (
      .clk        (gclk),
      .rst        (rst),
      .adv        (adv),
      .load       (load),
      .load_value (handoff_coeff[j]),
      .plus       (plus_lanes),
      .minus      (minus_lanes),
      .mu         (step),
      .tap        (coeff[j])
    );
  end

  assign h1 = coeff[TAPS];
  assign h2 = coeff[TAPS+1];

  // writeback word, valid in the clock after the capture edge
  for (genvar j = 0; j < 5; j++) begin : g_wb_tap
    assign wb_next[8*j +: 8] = j < TAPS ? coeff[j] : 8'h00;
  end

  assign wb_next[47:40] = h1;
  assign wb_next[55:48] = h2;
  assign wb_next[63:56] = handoff_h0;

  delay_pipe #(
    .WIDTH (72)
  ) u_writeback (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .adv     (adv & capture),
    .din     ({handoff_onu, wb_next}),
    .stages  ({wb_onu, wb_word})
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid <= 1'b0;
      evt_absent <= 1'b0;
    end else begin
      wb_valid <= adv & capture;
      evt_absent <= adv & load & ~present;
    end
  end

endmodule
