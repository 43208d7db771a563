// Packet decoder. It collects one packet at a time from the packet channel, checks its type and
// length, and acts on it in the execute clock: announcements go to the burst controller, register
// accesses to the register file and tap-store accesses to the burst controller's port arbiter.
// Register reads and tap-store reads answer on the response channel, which holds the decoder
// until the last response word has been taken.
module pkt_decoder #(
  parameter int FFE_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        pkt_valid,
  input  logic [31:0] pkt_data,
  input  logic        pkt_last,
  output logic        pkt_ready,
  input  logic        rsp_ready,
  output logic        rsp_valid,
  output logic [31:0] rsp_data,
  output logic        rsp_last,

  output logic        ann_valid,
  output logic [7:0]  ann_onu,
  output logic [23:0] ann_start,
  output logic [3:0]  ann_lane,
  output logic [7:0]  ann_pre,
  output logic [15:0] ann_len,
  input  logic        queue_full,
  input  logic        init_done,

  output logic        mac_req,
  output logic        mac_we,
  output logic [7:0]  mac_addr,
  output logic [63:0] mac_wdata,
  input  logic        mac_gnt,
  input  logic [63:0] mac_rdata,

  output logic [15:0] step,
  output logic [15:0] pattern,
  output logic [1:0]  soft_scale,

  input  logic        evt_late,
  input  logic        evt_far,
  input  logic        evt_overlap,
  input  logic        evt_order,
  input  logic        evt_bad_ann,
  input  logic        evt_accept,
  input  logic        evt_writeback,
  input  logic        evt_absent,
  input  logic [23:0] time_base,
  input  logic [2:0]  queue_count,
  input  logic        hold_full,
  input  logic [7:0]  guard_recall,
  input  logic [7:0]  guard_wb
);

  localparam logic [3:0] TYPE_ANNOUNCE = 4'd1;
  localparam logic [3:0] TYPE_REG_WRITE = 4'd2;
  localparam logic [3:0] TYPE_REG_READ = 4'd3;
  localparam logic [3:0] TYPE_TAP_WRITE = 4'd4;
  localparam logic [3:0] TYPE_TAP_READ = 4'd5;

  typedef enum logic [2:0] {
    WAIT_HEADER,
    COLLECT,
    DROP,
    EXECUTE,
    TAP_ACCESS,
    TAP_DATA,
    RESPOND
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        ready_q;
  logic        rsp_valid_q;
  logic [1:0]  word_count;
  logic [31:0] header;
  logic [31:0] data1;
  logic [31:0] data2;
  logic        take;
  logic [3:0]  packet_type;
  logic [1:0]  header_length;
  logic [1:0]  held_length;
  logic        final_word;
  logic        bad_packet;

  assign take = pkt_valid & pkt_ready;
  assign packet_type = (state == WAIT_HEADER) ? pkt_data[31:28] : header[31:28];

  function automatic logic [1:0] length_of(input logic [3:0] packet_kind);
    case (packet_kind)
      TYPE_ANNOUNCE: return 2'd2;
      TYPE_REG_WRITE: return 2'd2;
      TYPE_REG_READ: return 2'd1;
      TYPE_TAP_WRITE: return 2'd3;
      TYPE_TAP_READ: return 2'd1;
      default: return 2'd0;
    endcase
  endfunction

  // The header word arrives late in the clock, so its length is decoded apart from the held one.
  assign header_length = length_of(pkt_data[31:28]);
  assign held_length = length_of(header[31:28]);

  // packet framing
  logic unknown_type;
  logic at_final;

  assign unknown_type = state == WAIT_HEADER && header_length == 2'd0;
  assign at_final = (state == WAIT_HEADER) ? header_length == 2'd1 : word_count == held_length - 2'd1;

  always_comb begin
    state_next = state;
    final_word = 1'b0;
    bad_packet = 1'b0;

    case (state)
      WAIT_HEADER, COLLECT: begin
        if (take) begin
          if (unknown_type) begin
            bad_packet = 1'b1;
          end else if (at_final) begin
            final_word = pkt_last;
            bad_packet = ~pkt_last;
          end else begin
            bad_packet = pkt_last;
          end

          if (pkt_last) begin
            state_next = WAIT_HEADER;
          end else if (bad_packet) begin
            state_next = DROP;
          end else begin
            state_next = COLLECT;
          end
        end
      end

      DROP: begin
        if (take && pkt_last) begin
          state_next = WAIT_HEADER;
        end
      end

      EXECUTE: begin
        if (header[31:28] == TYPE_REG_READ) begin
          state_next = RESPOND;
        end else begin
          state_next = WAIT_HEADER;
        end
      end

      TAP_ACCESS: begin
        if (mac_gnt && mac_we) begin
          state_next = WAIT_HEADER;
        end else if (mac_gnt) begin
          state_next = TAP_DATA;
        end
      end

      TAP_DATA: begin
        state_next = RESPOND;
      end

      RESPOND: begin
        if (rsp_ready && rsp_last) begin
          state_next = WAIT_HEADER;
        end
      end

      default: begin
        state_next = WAIT_HEADER;
      end
    endcase

    if (final_word) begin
      if (packet_type == TYPE_TAP_WRITE || packet_type == TYPE_TAP_READ) begin
        state_next = TAP_ACCESS;
      end else begin
        state_next = EXECUTE;
      end
    end
  end

  // control state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_HEADER;
      word_count <= 2'd0;
      ready_q <= 1'b0;
      ann_valid <= 1'b0;
      rsp_valid_q <= 1'b0;
    end else begin
      state <= state_next;
      if (take) begin
        word_count <= (state == WAIT_HEADER) ? 2'd1 : word_count + 2'd1;
      end
      ready_q <= (state_next == WAIT_HEADER || state_next == COLLECT || state_next == DROP)
                 & ~queue_full & init_done;
      ann_valid <= final_word & packet_type == TYPE_ANNOUNCE;
      rsp_valid_q <= state_next == RESPOND;
    end
  end

  // Both handshakes drop in the first reset clock already, before the registers have reset.
  assign pkt_ready = ready_q & ~rst;
  assign rsp_valid = rsp_valid_q & ~rst;

  // packet words
  logic header_gclk;
  logic data1_gclk;
  logic data2_gclk;
  logic header_load;
  logic data1_load;
  logic data2_load;

  assign header_load = take & state == WAIT_HEADER;
  assign data1_load = take & state == COLLECT & word_count == 2'd1;
  assign data2_load = (take & state == COLLECT & word_count == 2'd2) | state == TAP_DATA;

  clock_gate u_header_gate (
    .clk     (clk),
    .en      (header_load | rst),
    .test_en (scan_en),
    .gclk    (header_gclk)
  );

  always_ff @(posedge header_gclk) begin
    header <= pkt_data;
  end

  clock_gate u_data1_gate (
    .clk     (clk),
    .en      (data1_load | rst),
    .test_en (scan_en),
    .gclk    (data1_gclk)
  );

  always_ff @(posedge data1_gclk) begin
    data1 <= pkt_data;
  end

  // The low half of a tap-store read waits here for the second response word.
  clock_gate u_data2_gate (
    .clk     (clk),
    .en      (data2_load | rst),
    .test_en (scan_en),
    .gclk    (data2_gclk)
  );

  always_ff @(posedge data2_gclk) begin
    if (state == TAP_DATA) begin
      data2 <= mac_rdata[31:0];
    end else begin
      data2 <= pkt_data;
    end
  end

  // announcement
  assign ann_start = header[23:0];
  assign ann_lane = header[27:24];
  assign ann_onu = data1[31:24];
  assign ann_pre = data1[23:16];
  assign ann_len = data1[15:0];

  // tap-store access
  assign mac_req = state == TAP_ACCESS;
  assign mac_we = header[31:28] == TYPE_TAP_WRITE;
  assign mac_addr = header[7:0];
  assign mac_wdata = {data1, data2};

  // registers
  logic        reg_write;
  logic [31:0] reg_value;

  assign reg_write = state == EXECUTE && header[31:28] == TYPE_REG_WRITE;

  reg_file #(
    .FFE_TAPS (FFE_TAPS)
  ) u_regs (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .wr_en         (reg_write),
    .addr          (header[7:0]),
    .wr_data       (data1[15:0]),
    .rd_data       (reg_value),
    .bad_packet    (bad_packet),
    .evt_late      (evt_late),
    .evt_far       (evt_far),
    .evt_overlap   (evt_overlap),
    .evt_order     (evt_order),
    .evt_bad_ann   (evt_bad_ann),
    .evt_accept    (evt_accept),
    .evt_writeback (evt_writeback),
    .evt_absent    (evt_absent),
    .init_done     (init_done),
    .time_base     (time_base),
    .queue_count   (queue_count),
    .hold_full     (hold_full),
    .guard_recall  (guard_recall),
    .guard_wb      (guard_wb),
    .step          (step),
    .pattern       (pattern),
    .soft_scale    (soft_scale)
  );

  // response
  logic rsp_load_reg;
  logic rsp_load_tap;
  logic rsp_advance;
  logic rsp_gclk;

  assign rsp_load_reg = state == EXECUTE && header[31:28] == TYPE_REG_READ;
  assign rsp_load_tap = state == TAP_DATA;
  assign rsp_advance = state == RESPOND && rsp_ready && !rsp_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_last <= 1'b0;
    end else if (rsp_load_reg) begin
      rsp_last <= 1'b1;
    end else if (rsp_load_tap) begin
      rsp_last <= 1'b0;
    end else if (rsp_advance) begin
      rsp_last <= 1'b1;
    end
  end

  clock_gate u_rsp_gate (
    .clk     (clk),
    .en      (rsp_load_reg | rsp_load_tap | rsp_advance | rst),
    .test_en (scan_en),
    .gclk    (rsp_gclk)
  );

  always_ff @(posedge rsp_gclk) begin
    if (rst) begin
      rsp_data <= 32'd0;
    end else if (rsp_load_reg) begin
      rsp_data <= reg_value;
    end else if (rsp_load_tap) begin
      rsp_data <= mac_rdata[63:32];
    end else begin
      rsp_data <= data2;
    end
  end

endmodule
