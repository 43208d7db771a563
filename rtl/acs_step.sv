// Add-compare-select of one step of the two-state trellis.
// Only the gap M[-1] - M[+1] between the state metrics is kept. The spread stays below 256, so
// the gap is exact and every compare is the sign of one three-row sum. The new gap is one of
// four sums formed next to the compares and picked by the two predecessors.
module acs_step (
  input  logic [8:0]  gap_in,
  input  logic [35:0] branch,
  output logic [1:0]  pred,
  output logic [35:0] candidates,
  output logic [8:0]  gap_out
);

  // branch {old, new} is {carry, value}, state 1 is +1
  logic [7:0] value_pp;
  logic [7:0] value_pm;
  logic [7:0] value_mp;
  logic [7:0] value_mm;
  logic       carry_pp;
  logic       carry_pm;
  logic       carry_mp;
  logic       carry_mm;

  assign {carry_pp, value_pp} = branch[27 +: 9];
  assign {carry_pm, value_pm} = branch[18 +: 9];
  assign {carry_mp, value_mp} = branch[9 +: 9];
  assign {carry_mm, value_mm} = branch[0 +: 9];

  // Three rows plus two carry-in bits. A subtracted branch x + c enters as ~x and ~c.
  function automatic logic [9:0] sum_row(input logic [9:0] first, input logic [9:0] second,
                                         input logic [9:0] third);
    return first ^ second ^ third;
  endfunction

  function automatic logic [9:0] carry_row(input logic [9:0] first, input logic [9:0] second,
                                           input logic [9:0] third, input logic low_in);
    return {(first[8:0] & second[8:0]) | (first[8:0] & third[8:0]) | (second[8:0] & third[8:0]), low_in};
  endfunction

  // The carry tree is written out as Sklansky, because the ripple adder that synthesis made of a
  // plain + was the longest path of the stage.
  function automatic logic [9:0] add_rows(input logic [9:0] first, input logic [9:0] second,
                                          input logic [9:0] third, input logic low_in,
                                          input logic carry_in);
    logic [9:0] sum;
    logic [9:0] carry;
    logic [9:0] generate_bits;
    logic [9:0] propagate_bits;

    sum = sum_row(first, second, third);
    carry = carry_row(first, second, third, low_in);
    generate_bits = sum & carry;
    propagate_bits = sum | carry;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int level = 0; level < 4; level++) begin
      for (int bit_index = 9; bit_index >= 0; bit_index--) begin
        if (((bit_index >> level) & 1) == 1) begin
          int low;

          low = ((bit_index >> (level + 1)) << (level + 1)) + (1 << level) - 1;
          generate_bits[bit_index] = generate_bits[bit_index] | (propagate_bits[bit_index] & generate_bits[low]);
          propagate_bits[bit_index] = propagate_bits[bit_index] & propagate_bits[low];
        end
      end
    end
    return sum ^ carry ^ {generate_bits[8:0], carry_in};
  endfunction

  logic [9:0] gap_wide;
  logic [9:0] lead_plus;
  logic [9:0] lead_minus;
  logic [9:0] gap_pp;
  logic [9:0] gap_pm;
  logic [9:0] gap_mp;
  logic [9:0] gap_mm;
  logic [9:0] pair_sum;
  logic [9:0] pair_carry;

  assign gap_wide = {gap_in[8], gap_in};

  // compares, M[-1] + b(-1 -> a) - M[+1] - b(+1 -> a) >= 0 picks +1
  assign lead_plus = add_rows(gap_wide, {2'b00, value_mp}, {2'b11, ~value_pp}, carry_mp, ~carry_pp);
  assign lead_minus = add_rows(gap_wide, {2'b00, value_mm}, {2'b11, ~value_pm}, carry_mm, ~carry_pm);
  assign pred[1] = ~lead_plus[9];
  assign pred[0] = ~lead_minus[9];

  // new gap for each pair of predecessors
  assign gap_pp = add_rows({2'b00, value_pm}, {2'b11, ~value_pp}, '0, carry_pm, ~carry_pp);
  assign gap_pm = add_rows(gap_wide, {2'b00, value_mm}, {2'b11, ~value_pp}, carry_mm, ~carry_pp);
  assign gap_mm = add_rows({2'b00, value_mm}, {2'b11, ~value_mp}, '0, carry_mm, ~carry_mp);

  // The crossed case needs -gap, which is ~gap + 1, and so a third carry-in. The two branches
  // are paired first so that the gap still passes a single row of full adders.
  assign pair_sum = sum_row({2'b00, value_pm}, {2'b11, ~value_mp}, '0);
  assign pair_carry = carry_row({2'b00, value_pm}, {2'b11, ~value_mp}, '0, ~carry_mp);
  assign gap_mp = add_rows(~gap_wide, pair_sum, pair_carry, carry_pm, 1'b1);

  // candidate {pred[1], pred[0]} is the new gap
  assign candidates = {gap_pp[8:0], gap_pm[8:0], gap_mp[8:0], gap_mm[8:0]};
  assign gap_out = candidates[pred*9 +: 9];

endmodule
