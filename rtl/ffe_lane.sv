// One FFE output lane: Booth rows compressed to carry-save, final add, rounding and saturation
module ffe_lane #(
  parameter int FFE_TAPS = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  adv,
  input  logic [6*FFE_TAPS-1:0] samples,
  input  logic [8*FFE_TAPS-1:0] taps,
  output logic [7:0]            y
);

  // Every Booth row has its sign bit inverted so that it needs no extension. OFFSET puts the
  // missing -2^9 of each row back and adds the rounding half at bit 5.
  localparam int          ROWS   = 3 * FFE_TAPS + 1;
  localparam logic [15:0] OFFSET = 16'(32 - FFE_TAPS * (2**9 + 2**11 + 2**13));

  logic [16*ROWS-1:0]  rows;
  logic [FFE_TAPS-1:0] top_negative;
  logic [2:0]          top_count;
  logic [15:0]         tree_sum;
  logic [15:0]         tree_carry;
  logic [15:0]         partial_sum;
  logic [15:0]         partial_carry;
  logic [2:0]          partial_count;
  logic [15:0]         resolved;
  logic [9:0]          total;
  logic                gclk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (adv | rst),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // Booth rows
  // A negative digit takes ~(|d| c) and needs +1 at the row's lowest bit. That bit goes into
  // the empty low end of the next row for digits 0 and 1. For digit 2 there is no room, so
  // those bits are counted and added after the tree, keeping the tap path short.
  for (genvar j = 0; j < FFE_TAPS; j++) begin : g_tap
    logic [6:0] x;
    logic [9:0] c_single;
    logic [9:0] c_double;
    logic [2:0] negative;

    assign x = {samples[6*j +: 6], 1'b0};
    assign c_single = {{2{taps[8*j+7]}}, taps[8*j +: 8]};
    assign c_double = {taps[8*j+7], taps[8*j +: 8], 1'b0};

    for (genvar k = 0; k < 3; k++) begin : g_digit
      logic [2:0] bits;
      logic       single;
      logic       double;
      logic [9:0] value;
      logic [15:0] row;

      assign bits = x[2*k +: 3];
      assign single = bits[1] ^ bits[0];
      assign double = (bits == 3'b011) || (bits == 3'b100);
      assign negative[k] = bits[2] & ~(bits[1] & bits[0]);
      assign value = ({10{single}} & c_single | {10{double}} & c_double) ^ {10{negative[k]}};
      assign row = 16'({~value[9], value[8:0]}) << (2 * k);

      if (k == 0) begin : g_first
        assign rows[16*(3*j+k) +: 16] = row;
      end else begin : g_next
        assign rows[16*(3*j+k) +: 16] = row | (16'(negative[k-1]) << (2 * k - 2));
      end
    end

    assign top_negative[j] = negative[2];
  end

  assign rows[16*(ROWS-1) +: 16] = OFFSET;

  csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (16)
  ) u_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_comb begin
    top_count = '0;
    for (int j = 0; j < FFE_TAPS; j++) begin
      top_count = top_count + 3'(top_negative[j]);
    end
  end

  assign resolved = partial_sum + partial_carry + {9'd0, partial_count, 4'd0};

  always_ff @(posedge gclk) begin
    partial_sum <= tree_sum;
    partial_carry <= tree_carry;
    partial_count <= top_count;
    total <= resolved[15:6];
    if (total[9:7] == 3'b000 || total[9:7] == 3'b111) begin
      y <= total[7:0];
    end else begin
      y <= {total[9], {7{~total[9]}}};
    end
  end

endmodule
