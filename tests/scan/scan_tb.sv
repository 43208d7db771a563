// Scan shift testbench for the stitched netlist
`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 65536;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  kainji_eq dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .smp_valid (1'b0),
    .smp_data  (96'd0),
    .dec_valid (),
    .dec_data  (),
    .dec_soft  (),
    .dec_first (),
    .dec_last  (),
    .pkt_valid (1'b0),
    .pkt_ready (),
    .pkt_data  (32'd0),
    .pkt_last  (1'b0),
    .rsp_valid (),
    .rsp_ready (1'b1),
    .rsp_data  (),
    .rsp_last  ()
  );

  always #0.5 clk = ~clk;

  logic [31:0] length [CHAINS];
  logic [15:0] sent [MAX_CYCLES];
  int          checked [CHAINS];
  int          errors [CHAINS];
  int          longest;
  int          cycles;
  int          seed;
  int          failed;
  string       lengths_file;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("FAIL: no +lengths=<file>");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 7;
    $readmemh(lengths_file, length);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(length[chain]) || length[chain] == 0) begin
        $display("FAIL: no length for chain %0d in %s", chain, lengths_file);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      checked[chain] = 0;
      errors[chain] = 0;
    end
    cycles = 2 * longest + 100;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL: chains of %0d flops exceed the pattern memory", longest);
      $finish;
    end

    // reset, then idle
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);

    // Shift with the pattern driven at the falling edge. At the falling edge of cycle k,
    // chain i shows at scan_out the bit sent length[i] cycles earlier, inverted for odd lengths.
    scan_en = 1'b1;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[cycle - length[chain]][chain] ^ length[chain][0])) begin
            if (errors[chain] < 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       sent[cycle - length[chain]][chain] ^ length[chain][0]);
            errors[chain]++;
          end
        end
      end
      if (cycle < cycles) begin
        sent[cycle] = $random(seed);
        scan_in = sent[cycle];
      end
      @(negedge clk);
    end

    // results
    failed = 0;
    $display("chain  length  bits checked  errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %12d  %6d", chain, length[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] <= length[chain])
        failed++;
    end
    if (failed == 0)
      $display("PASS: %0d chains shifted %0d cycles", CHAINS, cycles);
    else
      $display("FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
