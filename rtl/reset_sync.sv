// Two-flop synchronizer of the external reset
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage_first;
  logic stage_second;

  // keep holds both stages as separate flops through synthesis
  (* keep *) always_ff @(posedge clk) stage_first <= rst_n;
  (* keep *) always_ff @(posedge clk) stage_second <= stage_first;

  assign rst = ~stage_second;

endmodule
