// Wallace reduction of equal-width rows to a sum row and a carry row
module csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 16
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = levels();

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);

    logic [WIDTH-1:0] row [COUNT];

    if (l == 0) begin : g_input
      for (genvar r = 0; r < COUNT; r++) begin : g_row
        assign row[r] = rows[WIDTH*r +: WIDTH];
      end
    end else begin : g_reduce
      // groups of three rows become two, the rest pass
      localparam int PREVIOUS = rows_at(l - 1);
      localparam int GROUPS   = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-1:0] majority;

        assign a = g_level[l-1].row[3*g];
        assign b = g_level[l-1].row[3*g+1];
        assign c = g_level[l-1].row[3*g+2];
        assign majority = (a & b) | (a & c) | (b & c);
        assign row[2*g] = a ^ b ^ c;
        assign row[2*g+1] = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar r = 3 * GROUPS; r < PREVIOUS; r++) begin : g_pass
        assign row[r-GROUPS] = g_level[l-1].row[r];
      end
    end
  end

  assign sum = g_level[LEVELS].row[0];

  if (rows_at(LEVELS) == 1) begin : g_single
    assign carry = '0;
  end else begin : g_pair
    assign carry = g_level[LEVELS].row[1];
  end

endmodule
