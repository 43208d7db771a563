// Error sign of one lane and its sign-sign products in the next cycle, on a clock gated by the parent
module lms_lane #(
  parameter int FFE_TAPS = 4
) (
  input  logic                clk,
  input  logic [7:0]          y,
  input  logic [2:0]          symbols,
  input  logic [7:0]          h0,
  input  logic [7:0]          h1,
  input  logic [7:0]          h2,
  input  logic [FFE_TAPS-1:0] sample_signs,
  input  logic                enable,
  output logic [FFE_TAPS+1:0] plus,
  output logic [FFE_TAPS+1:0] minus
);

  // symbols holds a[n-d] in bit d (1 for +1), sample_signs the sign bit of x[n+1-j] in bit j.
  // Products go out with the taps first, then h1 and h2.
  logic [9:0] error;
  logic [9:0] level_0;
  logic [9:0] level_1;
  logic [9:0] level_2;
  logic       error_negative;
  logic [1:0] channel_positive;
  logic [FFE_TAPS-1:0] tap_positive;

  // e = y - (h0 a[n] + h1 a[n-1] + h2 a[n-2])
  assign level_0 = symbols[0] ? {{2{h0[7]}}, h0} : -{{2{h0[7]}}, h0};
  assign level_1 = symbols[1] ? {{2{h1[7]}}, h1} : -{{2{h1[7]}}, h1};
  assign level_2 = symbols[2] ? {{2{h2[7]}}, h2} : -{{2{h2[7]}}, h2};
  assign error = {{2{y[7]}}, y} - level_0 - level_1 - level_2;

  always_ff @(posedge clk) begin
    error_negative <= error[9];
    channel_positive <= symbols[2:1] ^ {2{error[9]}};
  end

  // products, negated for the taps
  assign tap_positive = sample_signs ^ {FFE_TAPS{error_negative}};

  assign plus = {(FFE_TAPS+2){enable}} & {channel_positive, tap_positive};
  assign minus = {(FFE_TAPS+2){enable}} & ~{channel_positive, tap_positive};

endmodule
