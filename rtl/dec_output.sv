// Output register of decisions, soft values and burst flags
module dec_output (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        adv,
  input  logic [15:0] det_dec,
  input  logic [79:0] det_soft,
  input  logic        det_delim,
  input  logic        det_last,
  output logic        dec_valid,
  output logic [15:0] dec_data,
  output logic [79:0] dec_soft,
  output logic        dec_first,
  output logic        dec_last
);

  logic        load;
  logic        gclk_low;
  logic        gclk_high;
  logic [7:0]  data_low;
  logic [7:0]  data_high;
  logic [39:0] soft_low;
  logic [39:0] soft_high;
  logic        first;
  logic        last;
  logic        valid;

  assign load = adv | rst;

  // lanes 0-7 and flags
  clock_gate u_gate_low (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (gclk_low)
  );

  always_ff @(posedge gclk_low) begin
    data_low <= det_dec[7:0];
    soft_low <= det_soft[39:0];
    if (rst) begin
      first <= 1'b0;
      last <= 1'b0;
    end else begin
      first <= det_delim;
      last <= det_last;
    end
  end

  // lanes 8-15
  clock_gate u_gate_high (
    .clk     (clk),
    .en      (load),
    .test_en (scan_en),
    .gclk    (gclk_high)
  );

  always_ff @(posedge gclk_high) begin
    data_high <= det_dec[15:8];
    soft_high <= det_soft[79:40];
  end

  // valid
  always_ff @(posedge clk) valid <= adv & ~rst;

  assign dec_valid = valid;
  assign dec_data = {data_high, data_low};
  assign dec_soft = {soft_high, soft_low};
  assign dec_first = first;
  assign dec_last = last;

endmodule
