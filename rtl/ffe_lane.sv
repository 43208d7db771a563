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
  input  logic [9*FFE_TAPS-1:0] taps_minus_one,
  output logic [7:0]            y
);

  // Every Booth row has its sign bit inverted so that it needs no extension. OFFSET puts the
  // missing -2^9 of each row back and adds the rounding half at bit 5.
  localparam int          ROWS   = 3 * FFE_TAPS + 1;
  localparam logic [15:0] OFFSET = 16'(32 - FFE_TAPS * (2**9 + 2**11 + 2**13));

  logic [16*ROWS-1:0] rows;
  logic [15:0]        tree_sum;
  logic [15:0]        tree_carry;
  logic [15:0]        partial_sum;
  logic [15:0]        partial_carry;
  logic [15:0]        resolved;
  logic [9:0]         total;
  logic               gclk;

  // one radix-4 digit times c, with -c taken as ~(c - 1)
  function automatic logic [9:0] booth_row(logic [2:0] bits, logic [7:0] c, logic [8:0] c_less);
    case (bits)
      3'b001, 3'b010: return {{2{c[7]}}, c};
      3'b011:         return {c[7], c, 1'b0};
      3'b100:         return ~{c_less, 1'b1};
      3'b101, 3'b110: return ~{c_less[8], c_less};
      default:        return '0;
    endcase
  endfunction

  clock_gate u_gate (
    .clk     (clk),
    .en      (adv | rst),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // Booth rows
  for (genvar j = 0; j < FFE_TAPS; j++) begin : g_tap
    logic [6:0] x;
    logic [7:0] c;
    logic [8:0] c_less;

    assign x = {samples[6*j +: 6], 1'b0};
    assign c = taps[8*j +: 8];
    assign c_less = taps_minus_one[9*j +: 9];

    for (genvar k = 0; k < 3; k++) begin : g_digit
      logic [2:0] bits;
      logic [9:0] value;

      assign bits = x[2*k +: 3];
      assign value = booth_row(bits, c, c_less);
      assign rows[16*(3*j+k) +: 16] = 16'({~value[9], value[8:0]}) << (2 * k);
    end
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

  assign resolved = partial_sum + partial_carry;

  always_ff @(posedge gclk) begin
    partial_sum <= tree_sum;
    partial_carry <= tree_carry;
    total <= resolved[15:6];
    if (total[9:7] == 3'b000 || total[9:7] == 3'b111) begin
      y <= total[7:0];
    end else begin
      y <= {total[9], {7{~total[9]}}};
    end
  end

endmodule
