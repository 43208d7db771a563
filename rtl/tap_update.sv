// Accumulative parallel counter of one adapted coefficient.
// The sign products of a word are counted into the sign-product register, and in the next
// cycle the count, shifted by the step, is added into a carry-save count V. V is resolved into
// the readout R one cycle later (delayed readout), a readout outside 16 bits reloads V with its
// clamped value, and the top byte of the clamped readout is the broadcast register B.
module tap_update #(
  parameter int         LANES     = 16,
  parameter logic [7:0] RESET_TAP = 8'h00
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             adv,
  input  logic             load,
  input  logic [7:0]       load_value,
  input  logic [LANES-1:0] plus,
  input  logic [LANES-1:0] minus,
  input  logic [2:0]       mu,
  output logic [7:0]       tap
);

  // The parent gates clk with adv | rst, so every edge seen here advances and adv is not needed.

  // plus and minus are the products of the word entering the sign-product register at the
  // next edge. The register keeps them as the two rows of their count, which takes the
  // counter tree out of the accumulator cycle.

  // V and R keep 17 bits instead of 20. Past the clamp the count grows by at most two
  // increments of 16 << 7 before the reload, so it stays within -36864..36863 and 17 bits
  // hold it exactly.
  localparam int WIDTH      = 17;
  localparam int INPUTS     = 2 * LANES;
  localparam int COUNT_BITS = $clog2(INPUTS + 1);

  logic [INPUTS-1:0]            votes;
  logic [COUNT_BITS*INPUTS-1:0] vote_rows;
  logic [COUNT_BITS-1:0]        vote_sum;
  logic [COUNT_BITS-1:0]        vote_carry;
  logic [COUNT_BITS-1:0]        product_sum;
  logic [COUNT_BITS-1:0]        product_carry;
  logic [COUNT_BITS-1:0]        count;
  logic [COUNT_BITS-1:0]        step;
  logic [WIDTH-1:0]             increment;
  logic [WIDTH-1:0]             count_sum;
  logic [WIDTH-1:1]             count_carry;
  logic [WIDTH-1:0]             readout;
  logic                         out_of_range;
  logic [15:0]                  clamped;
  logic [WIDTH-1:0]             base_sum;
  logic [WIDTH-1:0]             base_carry;
  logic [WIDTH-1:0]             majority;
  logic [WIDTH-1:0]             loaded;
  logic [WIDTH-1:0]             reset_count;

  // count of plus and not-minus bits
  assign votes = {~minus, plus};

  for (genvar i = 0; i < INPUTS; i++) begin : g_vote
    assign vote_rows[COUNT_BITS*i +: COUNT_BITS] = {{(COUNT_BITS-1){1'b0}}, votes[i]};
  end

  csa_tree #(
    .ROWS  (INPUTS),
    .WIDTH (COUNT_BITS)
  ) u_counter (
    .rows  (vote_rows),
    .sum   (vote_sum),
    .carry (vote_carry)
  );

  // sign-product register, LANES for no products
  always_ff @(posedge clk) begin
    if (rst || load) begin
      product_sum <= COUNT_BITS'(LANES);
      product_carry <= '0;
    end else begin
      product_sum <= vote_sum;
      product_carry <= vote_carry;
    end
  end

  // increment, less LANES and shifted by the step
  assign count = product_sum + product_carry;
  assign step = count - COUNT_BITS'(LANES);
  assign increment = {{(WIDTH-COUNT_BITS){step[COUNT_BITS-1]}}, step} << mu;

  // clamp and reload
  assign out_of_range = readout[WIDTH-1] != readout[15];
  assign clamped = out_of_range ? {readout[WIDTH-1], {15{~readout[WIDTH-1]}}} : readout[15:0];
  assign base_sum = out_of_range ? {readout[WIDTH-1], clamped} : count_sum;
  assign base_carry = out_of_range ? '0 : {count_carry, 1'b0};
  assign majority = (base_sum & base_carry) | (base_sum & increment) | (base_carry & increment);

  assign loaded = {{(WIDTH-16){load_value[7]}}, load_value, 8'h00};
  assign reset_count = {{(WIDTH-16){RESET_TAP[7]}}, RESET_TAP, 8'h00};

  always_ff @(posedge clk) begin
    if (rst) begin
      count_sum <= reset_count;
      count_carry <= '0;
      readout <= reset_count;
      tap <= RESET_TAP;
    end else if (load) begin
      count_sum <= loaded;
      count_carry <= '0;
      readout <= loaded;
      tap <= load_value;
    end else begin
      count_sum <= base_sum ^ base_carry ^ increment;
      count_carry <= majority[WIDTH-2:0];
      readout <= count_sum + {count_carry, 1'b0};
      tap <= clamped[15:8];
    end
  end

endmodule
