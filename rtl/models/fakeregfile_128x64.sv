// Simulation model of the fakeregfile_128x64 macro, with the pins of its LEF
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  waddr_in,
  input  logic [6:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [128];
  logic        idle;

  // write with bit mask
  always_ff @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // Read data is defined only in the clock after a read. In any later clock, and for a read of
  // the slot being written, the port shows the complement of the word, so that a stage sampling
  // it at the wrong time gets every bit wrong rather than a plausible stale word.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= ~mem[raddr_in];
      else
        rdata_out <= mem[raddr_in];
      idle <= 1'b0;
    end else if (!idle) begin
      rdata_out <= ~rdata_out;
      idle <= 1'b1;
    end
  end

endmodule
