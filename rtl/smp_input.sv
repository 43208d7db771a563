// Input register and the registered sample valid
module smp_input (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        smp_valid,
  input  logic [95:0] smp_data,
  output logic [95:0] live_data,
  output logic        adv_in,
  output logic        adv_trn,
  output logic        adv_ffe,
  output logic        adv_det,
  output logic        adv_ctl
);

  logic        take;
  logic        gclk_low;
  logic        gclk_high;
  logic [47:0] data_low;
  logic [47:0] data_high;

  assign take = smp_valid & ~rst;

  // input register, lanes 0-7 and 8-15
  clock_gate u_gate_low (
    .clk     (clk),
    .en      (take),
    .test_en (scan_en),
    .gclk    (gclk_low)
  );

  clock_gate u_gate_high (
    .clk     (clk),
    .en      (take),
    .test_en (scan_en),
    .gclk    (gclk_high)
  );

  always_ff @(posedge gclk_low) data_low <= smp_data[47:0];
  always_ff @(posedge gclk_high) data_high <= smp_data[95:48];

  assign live_data = {data_high, data_low};

  // One adv flop per consumer group to split the enable fanout. They carry keep because
  // synthesis would otherwise merge the five identical flops into one.
  (* keep *) always_ff @(posedge clk) adv_in <= take;
  (* keep *) always_ff @(posedge clk) adv_trn <= take;
  (* keep *) always_ff @(posedge clk) adv_ffe <= take;
  (* keep *) always_ff @(posedge clk) adv_det <= take;
  (* keep *) always_ff @(posedge clk) adv_ctl <= take;

endmodule
