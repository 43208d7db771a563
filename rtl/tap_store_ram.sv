// Tap store, one 64-bit word per ONU-ID
module tap_store_ram (
  input  logic        clk,
  input  logic        test_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // The macro is kept idle during scan shift, when its pins see shift data.
  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ce & ~test_en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
