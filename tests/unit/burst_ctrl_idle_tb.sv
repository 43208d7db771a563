// burst_ctrl: announcement after a long idle time, and overlap with a running burst
module burst_ctrl_idle_tb;

  // 12 ms at 777.6 million advancing cycles per second
  localparam int IDLE_CYCLES = 9_330_000;

  // last word 999, so the burst has ended once T reaches 1000
  localparam logic [23:0] FIRST_START = 24'd900;
  localparam logic [7:0]  FIRST_PRE = 8'd16;
  localparam logic [15:0] FIRST_LEN = 16'd84;
  localparam logic [23:0] FIRST_END = 24'd1000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        adv = 1'b0;
  logic        ann_valid = 1'b0;
  logic [7:0]  ann_onu = 8'd0;
  logic [23:0] ann_start = 24'd0;
  logic [3:0]  ann_lane = 4'd0;
  logic [7:0]  ann_pre = 8'd0;
  logic [15:0] ann_len = 16'd0;

  logic        queue_full;
  logic        init_done;
  logic        mac_gnt;
  logic [63:0] mac_rdata;
  logic        evt_late;
  logic        evt_far;
  logic        evt_overlap;
  logic        evt_order;
  logic        evt_bad_ann;
  logic        evt_accept;
  logic        evt_writeback;
  logic [23:0] time_base;
  logic [2:0]  queue_count;
  logic        hold_full;
  logic [7:0]  guard_recall;
  logic [7:0]  guard_wb;
  logic        trn_load;
  logic [39:0] trn_taps;
  logic [7:0]  trn_h0;
  logic [7:0]  trn_h1;
  logic [7:0]  trn_h2;
  logic [15:0] trn_ref;
  logic [1:0]  trn_group;
  logic [3:0]  trn_mask;
  logic        trn_pwin;
  logic [31:0] tag;

  int failures = 0;

  always #1 clk = ~clk;

  burst_ctrl dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .adv           (adv),
    .ann_valid     (ann_valid),
    .ann_onu       (ann_onu),
    .ann_start     (ann_start),
    .ann_lane      (ann_lane),
    .ann_pre       (ann_pre),
    .ann_len       (ann_len),
    .queue_full    (queue_full),
    .init_done     (init_done),
    .mac_req       (1'b0),
    .mac_we        (1'b0),
    .mac_addr      (8'd0),
    .mac_wdata     (64'd0),
    .mac_gnt       (mac_gnt),
    .mac_rdata     (mac_rdata),
    .pattern       (16'h135F),
    .evt_late      (evt_late),
    .evt_far       (evt_far),
    .evt_overlap   (evt_overlap),
    .evt_order     (evt_order),
    .evt_bad_ann   (evt_bad_ann),
    .evt_accept    (evt_accept),
    .evt_writeback (evt_writeback),
    .time_base     (time_base),
    .queue_count   (queue_count),
    .hold_full     (hold_full),
    .guard_recall  (guard_recall),
    .guard_wb      (guard_wb),
    .trn_load      (trn_load),
    .trn_taps      (trn_taps),
    .trn_h0        (trn_h0),
    .trn_h1        (trn_h1),
    .trn_h2        (trn_h2),
    .trn_ref       (trn_ref),
    .trn_group     (trn_group),
    .trn_mask      (trn_mask),
    .trn_pwin      (trn_pwin),
    .trn_b_taps    (40'd0),
    .trn_b_h1      (8'd0),
    .trn_b_h2      (8'd0),
    .trn_present   (1'b1),
    .tag           (tag),
    .wb_valid      (1'b0),
    .wb_onu        (8'd0),
    .wb_word       (64'd0)
  );

  // stimulus changes on the falling edge, outputs are read there too
  task automatic wait_time(input logic [23:0] target);
    while (time_base != target) begin
      @(negedge clk);
    end
  endtask

  // Fields are presented a clock before ann_valid, as the decoder's header register does. The
  // announcement executes in the next clock and its flags are read in the clock after that.
  task automatic announce(input logic [23:0] start, input logic [7:0] pre, input logic [15:0] len,
                          output logic [5:0] events);
    ann_onu = 8'd5;
    ann_start = start;
    ann_lane = 4'd0;
    ann_pre = pre;
    ann_len = len;
    @(negedge clk);
    ann_valid = 1'b1;
    @(negedge clk);
    ann_valid = 1'b0;
    events = {evt_accept, evt_bad_ann, evt_late, evt_far, evt_overlap, evt_order};
  endtask

  task automatic expect_events(input string what, input logic [5:0] events, input logic [5:0] wanted);
    if (events === wanted) begin
      $display("ok    %s (accept,bad,late,far,overlap,order = %b)", what, events);
    end else begin
      $display("FAIL  %s: events %b, expected %b (accept,bad,late,far,overlap,order)", what, events, wanted);
      failures++;
    end
  endtask

  initial begin
    logic [5:0]  events;
    logic [23:0] late_start;
    int          wait_clocks;

    // reset, then advance on every clock
    repeat (5) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    adv = 1'b1;
    while (!init_done) begin
      @(negedge clk);
    end

    // first burst
    wait_time(24'd299);
    announce(FIRST_START, FIRST_PRE, FIRST_LEN, events);
    expect_events("burst at S = 900 accepted", events, 6'b100000);

    // overlapping announcement while the first burst runs
    wait_time(24'd949);
    announce(24'd990, 8'd16, 16'd8, events);
    expect_events("burst at S = 990 rejected as overlap", events, 6'b000010);

    // long idle time, then a burst 100 cycles ahead
    wait_time(FIRST_END + 24'(IDLE_CYCLES) - 24'd1);
    late_start = time_base + 24'd101;
    $display("T = %0d after %0d idle cycles, announcing S = %0d", time_base + 24'd1, IDLE_CYCLES, late_start);
    announce(late_start, 8'd16, 16'd8, events);
    expect_events("burst after the idle time accepted", events, 6'b100000);

    // the accepted burst must load at its start word
    wait_clocks = 0;
    while (!(trn_load && time_base == late_start) && wait_clocks < 200) begin
      @(negedge clk);
      wait_clocks++;
    end
    if (wait_clocks < 200) begin
      $display("ok    burst loaded at T = %0d", time_base);
    end else begin
      $display("FAIL  burst not loaded at T = %0d", late_start);
      failures++;
    end

    if (failures == 0) begin
      $display("PASS burst_ctrl_idle_tb");
      $finish;
    end else begin
      $display("FAIL burst_ctrl_idle_tb, %0d failed checks", failures);
      $fatal(1);
    end
  end

endmodule
