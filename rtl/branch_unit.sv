// Branch metrics of one trellis step for both survivor bits
module branch_unit #(
  parameter bit TAPS = 1'b0
) (
  input  logic [7:0]  y,
  input  logic [39:0] level,
  input  logic [7:0]  h0,
  input  logic [7:0]  h1,
  input  logic [7:0]  h2,
  input  logic        forced,
  input  logic        known,
  output logic [71:0] branch
);

  // branch {a, s, b} is {carry, value}, level {s, b} is h0 + s h1 + b h2
  logic [9:0] y_wide;

  assign y_wide = {{2{y[7]}}, y};

  for (genvar index = 0; index < 8; index++) begin : g_option
    localparam bit SYMBOL = index >= 4;
    localparam bit OLD = index % 4 >= 2;
    localparam bit SURVIVOR = index % 2 == 1;
    localparam int LEVEL = SYMBOL ? index % 4 : 3 - index % 4;

    logic [9:0] sum;
    logic       sign;
    logic       over;
    logic       full;
    logic [7:0] value;
    logic       carry;

    // Towards +1 we form y - e - 1 and towards -1 y - e. The missing +1 of whichever side
    // needs it is handed to the metric adder as its carry, so no branch needs an incrementer.
    if (TAPS) begin : g_taps
      logic [9:0] tap0;
      logic [9:0] tap1;
      logic [9:0] tap2;
      logic [9:0] sum_first;
      logic [9:0] carry_first;
      logic [9:0] sum_second;
      logic [9:0] carry_second;

      // Straight from the taps, used where the taps arrive in the same cycle. A subtracted tap
      // enters as ~h, and its +1 rides in a free carry bit.
      assign tap0 = SYMBOL ? ~{{2{h0[7]}}, h0} : {{2{h0[7]}}, h0};
      assign tap1 = OLD ? ~{{2{h1[7]}}, h1} : {{2{h1[7]}}, h1};
      assign tap2 = SURVIVOR ? ~{{2{h2[7]}}, h2} : {{2{h2[7]}}, h2};

      assign sum_first = y_wide ^ tap0 ^ tap1;
      assign carry_first = {(y_wide[8:0] & tap0[8:0]) | (y_wide[8:0] & tap1[8:0]) | (tap0[8:0] & tap1[8:0]), OLD};
      assign sum_second = sum_first ^ carry_first ^ tap2;
      assign carry_second = {(sum_first[8:0] & carry_first[8:0]) | (sum_first[8:0] & tap2[8:0])
                             | (carry_first[8:0] & tap2[8:0]), SURVIVOR};
      assign sum = sum_second + carry_second;
    end else begin : g_level
      assign sum = y_wide + (SYMBOL ? ~level[LEVEL*10 +: 10] : level[LEVEL*10 +: 10]);
    end

    // magnitude, saturated at 255
    assign sign = sum[9];
    assign over = sum[8] ^ sum[9];
    assign full = &(sum[7:0] ^ {8{sign}});
    assign value = (sum[7:0] ^ {8{sign}}) | {8{over}};
    assign carry = (SYMBOL ^ sign) & ~over & ~full;

    // preamble steps of the delimiter block
    assign branch[index*9 +: 9] = forced ? {1'b0, {8{SYMBOL != known}}} : {carry, value};
  end

endmodule
