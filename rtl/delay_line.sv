// Delays every sample word and its tag by 256 advancing cycles in two ranks of macros.
// Even words are kept in rank 0 and odd words in rank 1, and in each advancing cycle one rank
// writes the live word while the other reads the word written 255 advancing cycles earlier.
// Each rank is a 128-slot ring that reads the slot above its write slot. Macro read data is good
// only in the clock after the read, and a hold register takes it whenever that clock does not advance.
module delay_line (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        adv,
  input  logic [95:0] wr_data,
  input  logic [31:0] wr_tag,
  output logic [95:0] rd_data,
  output logic [31:0] rd_tag
);

  logic [7:0]   position;
  logic [7:0]   position_next;
  logic         filled;
  logic [127:0] wr_word;
  logic [6:0]   write_slot [2];
  logic [127:0] rank_word [2];
  logic         fresh;
  logic [127:0] fresh_word;
  logic         hold_en;
  logic         gclk_low;
  logic         gclk_high;
  logic [63:0]  hold_low;
  logic [63:0]  hold_high;
  logic [127:0] word;

  // word position and fill flag
  assign position_next = position + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      filled <= 1'b0;
    end else if (adv) begin
      position <= position_next;
      if (&position)
        filled <= 1'b1;
    end
  end

  // Rank 1 takes its slot from the next position. It then writes slot k and reads slot k+1 at the
  // following edge, and the two address ports of each rank differ in every clock, also while one
  // of them is idle.
  assign write_slot[0] = position[7:1];
  assign write_slot[1] = position_next[7:1];

  assign wr_word = {wr_tag, wr_data};

  // ranks
  for (genvar r = 0; r < 2; r++) begin : g_rank
    logic       write;
    logic       read;
    logic [6:0] read_slot;

    assign write = adv & (position[0] == 1'(r));
    assign read = adv & (position[0] != 1'(r));
    assign read_slot = write_slot[r] + 7'd1;

    for (genvar h = 0; h < 2; h++) begin : g_half
      delay_ram u_ram (
        .clk     (clk),
        .test_en (scan_en),
        .wen     (write),
        .waddr   (write_slot[r]),
        .wdata   (wr_word[64*h +: 64]),
        .ren     (read),
        .raddr   (read_slot),
        .rdata   (rank_word[r][64*h +: 64])
      );
    end
  end

  // read capture
  // After an advancing edge the rank just read is the one selected by the new position bit 0.
  always_ff @(posedge clk) fresh <= adv;

  assign fresh_word = position[0] ? rank_word[1] : rank_word[0];
  assign hold_en = fresh & ~adv;

  clock_gate u_gate_low (
    .clk     (clk),
    .en      (hold_en),
    .test_en (scan_en),
    .gclk    (gclk_low)
  );

  clock_gate u_gate_high (
    .clk     (clk),
    .en      (hold_en),
    .test_en (scan_en),
    .gclk    (gclk_high)
  );

  always_ff @(posedge gclk_low) hold_low <= fresh_word[63:0];
  always_ff @(posedge gclk_high) hold_high <= fresh_word[127:64];

  assign word = fresh ? fresh_word : {hold_high, hold_low};

  // Words read before the line has been filled once since reset are from before the reset, and
  // their tags are forced to zero.
  assign rd_data = word[95:0];
  assign rd_tag = filled ? word[127:96] : '0;

endmodule
