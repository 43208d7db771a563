// Four-state reset testbench for the RTL
`timescale 1ns / 1ps

module four_state_tb;

  localparam int MIN_RESET_CLOCKS = 4;
  localparam int INIT_CLOCKS = 256;
  localparam int CHECK_CLOCKS = 600;
  localparam int ERROR_LIMIT = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] scan_out;
  logic        dec_valid;
  logic        dec_first;
  logic        dec_last;
  logic        pkt_ready;
  logic        rsp_valid;
  logic        rsp_last;

  kainji_eq dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out),
    .smp_valid (1'b0),
    .smp_data  (96'd0),
    .dec_valid (dec_valid),
    .dec_data  (),
    .dec_soft  (),
    .dec_first (dec_first),
    .dec_last  (dec_last),
    .pkt_valid (1'b0),
    .pkt_ready (pkt_ready),
    .pkt_data  (32'd0),
    .pkt_last  (1'b0),
    .rsp_valid (rsp_valid),
    .rsp_ready (1'b1),
    .rsp_data  (),
    .rsp_last  (rsp_last)
  );

  always #0.5 clk = ~clk;

  // reset as seen at the ports
  // The block is in reset from the second edge that samples rst_n low to the second edge that
  // samples it high. clock_after counts the clocks after that, from 0, and is -1 before.
  int   low_edges = 0;
  int   high_edges = 0;
  logic in_reset = 1'b0;
  int   clock_after = -1;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      low_edges++;
      high_edges = 0;
    end else begin
      high_edges++;
      low_edges = 0;
    end

    if (low_edges == 2) begin
      in_reset = 1'b1;
      clock_after = -1;
    end else if (in_reset && high_edges == 2) begin
      in_reset = 1'b0;
      clock_after = 0;
    end else if (clock_after >= 0) begin
      clock_after++;
    end
  end

  // output checks in the middle of every clock
  int reset_clocks = 0;
  int checked = 0;
  int errors = 0;
  int ready_clock = -1;

  task automatic report(input string message);
    if (errors < ERROR_LIMIT)
      $display("%s", message);
    errors++;
  endtask

  always @(negedge clk) begin
    if (in_reset) begin
      reset_clocks++;
      if (pkt_ready !== 1'b0 || rsp_valid !== 1'b0)
        report($sformatf("reset clock %0d: pkt_ready %b, rsp_valid %b", reset_clocks, pkt_ready,
                         rsp_valid));
    end else if (clock_after >= 0 && clock_after < CHECK_CLOCKS) begin
      checked++;
      // Icarus 13 gives $isunknown 1 for any concatenation that holds a net, so X is found by reduction.
      if (^{dec_valid, dec_first, dec_last, pkt_ready, rsp_valid, rsp_last, scan_out} === 1'bx)
        report($sformatf("clock %0d: dec_valid %b dec_first %b dec_last %b pkt_ready %b rsp_valid %b rsp_last %b scan_out %h",
                         clock_after, dec_valid, dec_first, dec_last, pkt_ready, rsp_valid, rsp_last,
                         scan_out));
      if (clock_after < INIT_CLOCKS && pkt_ready !== 1'b0)
        report($sformatf("clock %0d: pkt_ready %b during tap store initialization", clock_after,
                         pkt_ready));
      if (ready_clock < 0 && pkt_ready === 1'b1)
        ready_clock = clock_after;
    end
  end

`ifdef SKIP_RSP_LAST_RESET
  // Holds rsp_last at X through the last reset edge, as if its reset were missing.
  initial begin
    force dut.u_pkt_decoder.rsp_last = 1'bx;
    wait (clock_after == 0);
    @(negedge clk);
    release dut.u_pkt_decoder.rsp_last;
  end
`endif

  // stimulus
  int reset_length;

  initial begin
    if (!$value$plusargs("reset_clocks=%d", reset_length))
      reset_length = MIN_RESET_CLOCKS;

    repeat (reset_length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    repeat (CHECK_CLOCKS + 8) @(negedge clk);

    $display("reset clocks %0d, clocks checked after reset %0d, errors %0d, pkt_ready first high in clock %0d",
             reset_clocks, checked, errors, ready_clock);
    if (reset_clocks == 0)
      $display("FAIL: the block never entered reset, +reset_clocks=%0d", reset_length);
    else if (checked != CHECK_CLOCKS)
      $display("FAIL: %0d clocks checked after reset, expected %0d", checked, CHECK_CLOCKS);
    else if (errors != 0)
      $display("FAIL: %0d errors", errors);
    else
      $display("PASS: control outputs known in %0d clocks of reset and %0d after", reset_clocks,
               checked);
    $finish;
  end

endmodule
