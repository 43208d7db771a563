// Advancing-cycle delay registers, one clock gate per group of at most 64 flops
module delay_pipe #(
  parameter int WIDTH      = 16,
  parameter int DEPTH      = 1,
  parameter bit RESETTABLE = 1'b0,
  parameter int EXTRA      = 0
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   adv,
  input  logic [WIDTH-1:0]       din,
  output logic [DEPTH*WIDTH-1:0] stages
);

  // stage k (from 1) is din delayed by k advancing cycles, in bits k*WIDTH-1 down to (k-1)*WIDTH
  // the last EXTRA bits join the last slice and leave the slicing as it is without them
  localparam int BASE   = WIDTH - EXTRA;
  localparam int SLICES = (BASE + 63) / 64;
  localparam int SLICE  = (BASE + SLICES - 1) / SLICES;
  localparam int GROUP  = SLICES > 1 ? 1 : 64 / WIDTH;
  localparam int GATES  = (DEPTH + GROUP - 1) / GROUP;

  logic [(DEPTH+1)*WIDTH-1:0] chain;

  assign chain[WIDTH-1:0] = din;
  assign stages = chain[(DEPTH+1)*WIDTH-1:WIDTH];

  for (genvar g = 0; g < GATES; g++) begin : g_group
    localparam int FIRST = g * GROUP + 1;
    localparam int LAST  = FIRST + GROUP - 1 < DEPTH ? FIRST + GROUP - 1 : DEPTH;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      localparam int LOW  = s * SLICE;
      localparam int HIGH = LOW + SLICE < BASE ? LOW + SLICE - 1 : WIDTH - 1;

      logic gclk;

      clock_gate u_gate (
        .clk     (clk),
        .en      (adv | rst),
        .test_en (scan_en),
        .gclk    (gclk)
      );

      logic [HIGH-LOW:0] register [FIRST:LAST];

      always_ff @(posedge gclk) begin
        for (int k = FIRST; k <= LAST; k++) begin
          if (RESETTABLE && rst) begin
            register[k] <= '0;
          end else begin
            register[k] <= chain[(k-1)*WIDTH+LOW +: HIGH-LOW+1];
          end
        end
      end

      for (genvar k = FIRST; k <= LAST; k++) begin : g_stage
        assign chain[k*WIDTH+LOW +: HIGH-LOW+1] = register[k];
      end
    end
  end

endmodule
