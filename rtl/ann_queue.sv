// Four-entry announcement queue, head in slot 0
module ann_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push,
  input  logic        pop,
  input  logic [60:0] push_entry,
  output logic [60:0] head,
  output logic        head_valid,
  output logic [2:0]  count,
  output logic [2:0]  count_next
);

  logic [60:0] slot [4];
  logic [3:0]  slot_gclk;
  logic [1:0]  target;

  assign count_next = count + {2'b0, push} - {2'b0, pop};
  assign target = 2'(count - {2'b0, pop});
  assign head = slot[0];
  assign head_valid = count != 3'd0;

  // occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 3'd0;
    end else begin
      count <= count_next;
    end
  end

  // slots shift down on a pop, the new entry lands behind the last one
  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic        load;
    logic [60:0] shifted;
    logic [60:0] value;

    assign load = pop | (push & target == 2'(k));

    if (k < 3) begin : g_next
      assign shifted = slot[k + 1];
    end else begin : g_last
      assign shifted = slot[k];
    end

    clock_gate u_gate (
      .clk     (clk),
      .en      (load | rst),
      .test_en (scan_en),
      .gclk    (slot_gclk[k])
    );

    always_ff @(posedge slot_gclk[k]) begin
      if (push & target == 2'(k)) begin
        value <= push_entry;
      end else begin
        value <= shifted;
      end
    end

    assign slot[k] = value;
  end

endmodule
