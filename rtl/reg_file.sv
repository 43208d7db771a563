// Control and status registers of the packet interface
module reg_file #(
  parameter int FFE_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        wr_en,
  input  logic [7:0]  addr,
  input  logic [15:0] wr_data,
  output logic [31:0] rd_data,

  input  logic        bad_packet,
  input  logic        evt_late,
  input  logic        evt_far,
  input  logic        evt_overlap,
  input  logic        evt_order,
  input  logic        evt_bad_ann,
  input  logic        evt_accept,
  input  logic        evt_writeback,
  input  logic        evt_absent,

  input  logic        init_done,
  input  logic [23:0] time_base,
  input  logic [2:0]  queue_count,
  input  logic        hold_full,
  input  logic [7:0]  guard_recall,
  input  logic [7:0]  guard_wb,

  output logic [15:0] step,
  output logic [15:0] pattern,
  output logic [1:0]  soft_scale
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STEP = 8'h01;
  localparam logic [7:0] ADDR_SOFT = 8'h02;
  localparam logic [7:0] ADDR_PATTERN = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_TIME = 8'h05;
  localparam logic [7:0] ADDR_ANNOUNCE = 8'h06;
  localparam logic [7:0] ADDR_BURSTS = 8'h07;
  localparam logic [7:0] ADDR_GUARD = 8'h08;
  localparam logic [7:0] ADDR_QUEUE = 8'h09;

  localparam logic [31:0] ID_VALUE = 32'h4B450100 | 32'(FFE_TAPS);

  // settings
  logic       setting_write;
  logic       setting_gclk;
  logic [2:0] step_train_ffe;
  logic [2:0] step_train_ch;
  logic [2:0] step_track_ffe;
  logic [2:0] step_track_ch;

  assign setting_write = wr_en && (addr == ADDR_STEP || addr == ADDR_PATTERN);

  clock_gate u_setting_gate (
    .clk     (clk),
    .en      (setting_write | rst),
    .test_en (scan_en),
    .gclk    (setting_gclk)
  );

  always_ff @(posedge setting_gclk) begin
    if (rst) begin
      step_train_ffe <= 3'd6;
      step_train_ch <= 3'd6;
      step_track_ffe <= 3'd2;
      step_track_ch <= 3'd2;
      pattern <= 16'h135F;
    end else begin
      if (addr == ADDR_STEP) begin
        step_train_ffe <= wr_data[2:0];
        step_train_ch <= wr_data[6:4];
        step_track_ffe <= wr_data[10:8];
        step_track_ch <= wr_data[14:12];
      end
      if (addr == ADDR_PATTERN) begin
        pattern <= wr_data[15:0];
      end
    end
  end

  assign step = {1'b0, step_track_ch, 1'b0, step_track_ffe, 1'b0, step_train_ch, 1'b0, step_train_ffe};

  // Soft-value scale, on the free clock with a hold mux, so that the enable of the setting
  // clock gate keeps its two addresses.
  always_ff @(posedge clk) begin
    if (rst) begin
      soft_scale <= 2'd2;
    end else if (wr_en && addr == ADDR_SOFT) begin
      soft_scale <= wr_data[1:0];
    end
  end

  // status flags, raised in the clock of a clearing write they stay set
  logic [6:0] status;
  logic [6:0] status_raise;
  logic [6:0] status_keep;

  assign status_raise = {evt_absent, evt_bad_ann, bad_packet, evt_order, evt_overlap, evt_far, evt_late};
  assign status_keep = (wr_en && addr == ADDR_STATUS) ? status & ~wr_data[6:0] : status;

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= 7'd0;
    end else begin
      status <= status_keep | status_raise;
    end
  end

  // announcement counters
  logic        evt_reject;
  logic        announce_gclk;
  logic [15:0] accepted;
  logic [15:0] rejected;

  assign evt_reject = evt_late | evt_far | evt_overlap | evt_order | evt_bad_ann;

  clock_gate u_announce_gate (
    .clk     (clk),
    .en      (evt_accept | evt_reject | rst),
    .test_en (scan_en),
    .gclk    (announce_gclk)
  );

  always_ff @(posedge announce_gclk) begin
    if (rst) begin
      accepted <= 16'd0;
      rejected <= 16'd0;
    end else begin
      accepted <= accepted + {15'd0, evt_accept};
      rejected <= rejected + {15'd0, evt_reject};
    end
  end

  // burst counters
  logic        bursts_gclk;
  logic [15:0] writebacks;
  logic [15:0] absents;

  clock_gate u_bursts_gate (
    .clk     (clk),
    .en      (evt_writeback | evt_absent | rst),
    .test_en (scan_en),
    .gclk    (bursts_gclk)
  );

  always_ff @(posedge bursts_gclk) begin
    if (rst) begin
      writebacks <= 16'd0;
      absents <= 16'd0;
    end else begin
      writebacks <= writebacks + {15'd0, evt_writeback};
      absents <= absents + {15'd0, evt_absent};
    end
  end

  // read
  always_comb begin
    case (addr)
      ADDR_ID: rd_data = ID_VALUE;
      ADDR_STEP: rd_data = {16'd0, step};
      ADDR_SOFT: rd_data = {30'd0, soft_scale};
      ADDR_PATTERN: rd_data = {16'd0, pattern};
      ADDR_STATUS: rd_data = {23'd0, init_done, 1'b0, status};
      ADDR_TIME: rd_data = {8'd0, time_base};
      ADDR_ANNOUNCE: rd_data = {rejected, accepted};
      ADDR_BURSTS: rd_data = {absents, writebacks};
      ADDR_GUARD: rd_data = {16'd0, guard_wb, guard_recall};
      ADDR_QUEUE: rd_data = {28'd0, hold_full, queue_count};
      default: rd_data = 32'd0;
    endcase
  end

endmodule
