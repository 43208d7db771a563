// Burst controller. It keeps the time base, checks each announcement against the lead limits and
// the previous accepted burst, and queues it. Shortly before the start word the queue head is
// recalled from the tap store into a holding register, from which the trainer and the live context
// load at T = S. The live context then drives the trainer's per-word controls and the delay-line
// tags, while the one tap-store port serves initialization, recall, writeback and the MAC.
module burst_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        adv,

  input  logic        ann_valid,
  input  logic [7:0]  ann_onu,
  input  logic [23:0] ann_start,
  input  logic [3:0]  ann_lane,
  input  logic [7:0]  ann_pre,
  input  logic [15:0] ann_len,
  output logic        queue_full,
  output logic        init_done,

  input  logic        mac_req,
  input  logic        mac_we,
  input  logic [7:0]  mac_addr,
  input  logic [63:0] mac_wdata,
  output logic        mac_gnt,
  output logic [63:0] mac_rdata,

  input  logic [15:0] pattern,

  output logic        evt_late,
  output logic        evt_far,
  output logic        evt_overlap,
  output logic        evt_order,
  output logic        evt_bad_ann,
  output logic        evt_accept,
  output logic        evt_writeback,
  output logic [23:0] time_base,
  output logic [2:0]  queue_count,
  output logic        hold_full,
  output logic [7:0]  guard_recall,
  output logic [7:0]  guard_wb,

  output logic        trn_load,
  output logic [39:0] trn_taps,
  output logic [7:0]  trn_h0,
  output logic [7:0]  trn_h1,
  output logic [7:0]  trn_h2,
  output logic [15:0] trn_ref,
  output logic [1:0]  trn_group,
  output logic [3:0]  trn_mask,
  output logic        trn_pwin,
  input  logic [39:0] trn_b_taps,
  input  logic [7:0]  trn_b_h1,
  input  logic [7:0]  trn_b_h2,
  input  logic        trn_present,

  output logic [31:0] tag,

  input  logic        wb_valid,
  input  logic [7:0]  wb_onu,
  input  logic [63:0] wb_word
);

  // Queue and holding entries are {onu, start, lane, pre, last_offset}, where last_offset is
  // t_l - S, so the live context never needs an absolute compare against T.
  localparam int INDEX_BITS = 18;
  localparam logic [INDEX_BITS-1:0] INDEX_IDLE = INDEX_BITS'(1) << (INDEX_BITS - 1);

  logic [23:0] time_now;
  logic        time_gclk;

  // time base
  clock_gate u_time_gate (
    .clk     (clk),
    .en      (adv | rst),
    .test_en (scan_en),
    .gclk    (time_gclk)
  );

  always_ff @(posedge time_gclk) begin
    if (rst) begin
      time_now <= 24'd0;
    end else begin
      time_now <= time_now + 24'd1;
    end
  end

  assign time_base = time_now;

  // tap store initialization
  logic [7:0] init_addr;
  logic       init_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_addr <= 8'd0;
      init_busy <= 1'b1;
      init_done <= 1'b0;
    end else if (init_busy) begin
      init_addr <= init_addr + 8'd1;
      init_busy <= init_addr != 8'd255;
      init_done <= init_addr >= 8'd254;
    end
  end

  // announcement checks
  logic [23:0] lead_next;
  logic [16:0] ann_last_offset;
  logic [23:0] ann_last;
  logic [23:0] prev_start;
  logic [23:0] prev_last;
  logic        prev_valid;
  logic        prev_ends;
  logic [23:0] prev_lead_next;
  logic        before_prev;
  logic [23:0] to_prev_last;
  logic        short_ann;
  logic        too_late;
  logic        too_far;
  logic        hits_overlap;
  logic        hits_order;
  logic        flag_bad_ann;
  logic        flag_late;
  logic        flag_far;
  logic        flag_overlap;
  logic        flag_order;
  logic        accept;

  assign prev_ends = adv && time_now == prev_last;
  assign lead_next = ann_start + ~time_now + {23'd0, ~adv};
  assign prev_lead_next = prev_start + ~time_now + {23'd0, ~adv};
  assign to_prev_last = prev_last - ann_start;

  // S lies before the previous start only while that start is still ahead: a burst that runs
  // has a start behind T, whose lead reads above 2^23.
  assign before_prev = prev_lead_next <= 24'h800000 && lead_next < prev_lead_next;

  // The start word is in the decoder's header register at least one clock before the execute
  // clock, and no burst is accepted in that clock. So the lead and previous-burst checks are
  // made a clock early against the next clock's T, which keeps them off the path to pkt_ready.
  always_ff @(posedge clk) begin
    too_late <= lead_next < 24'd16;
    too_far <= lead_next > 24'h800000;
    hits_order <= prev_valid && !prev_ends && before_prev;
    hits_overlap <= prev_valid && !prev_ends && !before_prev && to_prev_last < 24'h800000;
  end

  assign ann_last_offset = {9'd0, ann_pre} + {1'b0, ann_len} - 17'd1 + {16'd0, ann_lane != 4'd0};
  assign ann_last = ann_start + {7'd0, ann_last_offset};
  assign short_ann = ann_pre < 8'd16 || ann_len < 16'd2;

  assign flag_bad_ann = ann_valid & short_ann;
  assign flag_late = ann_valid & ~short_ann & too_late;
  assign flag_far = ann_valid & ~short_ann & ~too_late & too_far;
  assign flag_overlap = ann_valid & ~short_ann & ~too_late & ~too_far & hits_overlap;
  assign flag_order = ann_valid & ~short_ann & ~too_late & ~too_far & hits_order;
  assign accept = ann_valid & ~short_ann & ~too_late & ~too_far & ~hits_overlap & ~hits_order;

  // previous accepted burst
  logic prev_gclk;

  clock_gate u_prev_gate (
    .clk     (clk),
    .en      (accept | rst),
    .test_en (scan_en),
    .gclk    (prev_gclk)
  );

  always_ff @(posedge prev_gclk) begin
    prev_start <= ann_start;
    prev_last <= ann_last;
  end

  // The end is reached at the edge that takes T from t_l to t_l + 1, so an announcement in the
  // first clock of T = t_l + 1 is already checked for lead only.
  always_ff @(posedge clk) begin
    if (rst) begin
      prev_valid <= 1'b0;
    end else if (accept) begin
      prev_valid <= 1'b1;
    end else if (prev_ends) begin
      prev_valid <= 1'b0;
    end
  end

  // check events
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_bad_ann <= 1'b0;
      evt_late <= 1'b0;
      evt_far <= 1'b0;
      evt_overlap <= 1'b0;
      evt_order <= 1'b0;
      evt_accept <= 1'b0;
    end else begin
      evt_bad_ann <= flag_bad_ann;
      evt_late <= flag_late;
      evt_far <= flag_far;
      evt_overlap <= flag_overlap;
      evt_order <= flag_order;
      evt_accept <= accept;
    end
  end

  // queue
  logic [60:0] head;
  logic        head_valid;
  logic [2:0]  count_next;
  logic [23:0] head_lead_next;
  logic        head_near;
  logic        recall;

  ann_queue u_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (accept),
    .pop        (recall),
    .push_entry ({ann_onu, ann_start, ann_lane, ann_pre, ann_last_offset}),
    .head       (head),
    .head_valid (head_valid),
    .count      (queue_count),
    .count_next (count_next)
  );

  // The decoder registers pkt_ready, so it needs the occupancy of the next clock.
  assign queue_full = count_next == 3'd4;

  // recall
  logic        hold_load;
  logic [60:0] hold_entry;
  logic [63:0] hold_word;
  logic        hold_entry_gclk;
  logic        hold_word_gclk;
  logic [63:0] port_rdata;
  logic        start_hit;

  // The head is checked a clock ahead as well. A new entry becomes the head only when the queue is
  // empty, and a pop makes the holding register busy, so the next clock's head is known here.
  assign head_lead_next = head[52:29] + ~time_now + {23'd0, ~adv};

  always_ff @(posedge clk) begin
    if (queue_count == 3'd0) begin
      head_near <= lead_next <= 24'd24;
    end else begin
      head_near <= head_lead_next <= 24'd24;
    end
  end

  assign recall = ~rst & ~init_busy & head_valid & ~hold_full & head_near;

  assign start_hit = hold_full && time_now == hold_entry[52:29];
  assign trn_load = adv & start_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_full <= 1'b0;
      hold_load <= 1'b0;
    end else begin
      hold_full <= recall | (hold_full & ~trn_load);
      hold_load <= recall;
    end
  end

  clock_gate u_hold_entry_gate (
    .clk     (clk),
    .en      (recall | rst),
    .test_en (scan_en),
    .gclk    (hold_entry_gclk)
  );

  always_ff @(posedge hold_entry_gclk) begin
    hold_entry <= head;
  end

  clock_gate u_hold_word_gate (
    .clk     (clk),
    .en      (hold_load | rst),
    .test_en (scan_en),
    .gclk    (hold_word_gclk)
  );

  always_ff @(posedge hold_word_gclk) begin
    hold_word <= port_rdata;
  end

  assign trn_taps = hold_word[39:0];
  assign trn_h1 = hold_word[47:40];
  assign trn_h2 = hold_word[55:48];
  assign trn_h0 = hold_word[63:56];

  // live context
  logic [7:0]  live_onu;
  logic [7:0]  live_h0;
  logic [3:0]  live_lane;
  logic [7:0]  live_pre;
  logic [16:0] live_last_offset;
  logic        live_gclk;

  clock_gate u_live_gate (
    .clk     (clk),
    .en      (trn_load | rst),
    .test_en (scan_en),
    .gclk    (live_gclk)
  );

  always_ff @(posedge live_gclk) begin
    if (rst) begin
      live_onu <= 8'd0;
      live_h0 <= 8'd0;
      live_lane <= 4'd0;
      live_pre <= 8'd0;
      live_last_offset <= 17'd0;
    end else begin
      live_onu <= hold_entry[60:53];
      live_h0 <= hold_word[63:56];
      live_lane <= hold_entry[28:25];
      live_pre <= hold_entry[24:17];
      live_last_offset <= hold_entry[16:0];
    end
  end

  // During T = S the context is still in the holding register, so word S is worked out from there.
  logic [INDEX_BITS-1:0] word_index;
  logic [INDEX_BITS-1:0] cur_index;
  logic [3:0]            cur_lane;
  logic [7:0]            cur_pre;
  logic [16:0]           cur_last_offset;
  logic [INDEX_BITS-1:0] pre_distance;

  assign cur_index = trn_load ? '0 : word_index;
  assign cur_lane = trn_load ? hold_entry[28:25] : live_lane;
  assign cur_pre = trn_load ? hold_entry[24:17] : live_pre;
  assign cur_last_offset = trn_load ? hold_entry[16:0] : live_last_offset;
  assign pre_distance = INDEX_BITS'(cur_pre) - cur_index;

  // trainer controls for word T, used by the trainer during T + 1
  logic [15:0] next_ref;
  logic [3:0]  next_mask;
  logic        next_pwin;

  assign next_ref = (pattern << cur_lane) | (pattern >> (5'd16 - {1'b0, cur_lane}));
  assign next_pwin = pre_distance[INDEX_BITS-1:2] == (INDEX_BITS - 2)'(2);

  for (genvar m = 0; m < 4; m++) begin : g_mask
    logic [3:0] lane;
    logic       after_start;
    logic       before_end;

    assign lane = {cur_index[1:0], 2'(m)};
    assign after_start = cur_index != '0 || lane >= cur_lane;
    assign before_end = cur_index < INDEX_BITS'(cur_pre) || (cur_index == INDEX_BITS'(cur_pre) && lane < cur_lane);
    assign next_mask[m] = after_start & before_end;
  end

  // tag flags for word T + 1
  logic next_lane_on;
  logic next_delim;
  logic next_last;
  logic [1:0] next_handoff;

  assign next_lane_on = cur_index < INDEX_BITS'(cur_last_offset);
  assign next_last = cur_index + INDEX_BITS'(1) == INDEX_BITS'(cur_last_offset);
  assign next_delim = pre_distance == INDEX_BITS'(1);

  always_comb begin
    case (pre_distance)
      INDEX_BITS'(4): next_handoff = 2'd1;
      INDEX_BITS'(3): next_handoff = 2'd2;
      INDEX_BITS'(2): next_handoff = 2'd3;
      default: next_handoff = 2'd0;
    endcase
  end

  // per-word registers
  logic       word_gclk;
  logic       tag_lane_on;
  logic       tag_delim;
  logic       tag_last;
  logic [1:0] tag_handoff;

  clock_gate u_word_gate (
    .clk     (clk),
    .en      (adv | rst),
    .test_en (scan_en),
    .gclk    (word_gclk)
  );

  always_ff @(posedge word_gclk) begin
    if (rst) begin
      word_index <= INDEX_IDLE;
      trn_ref <= 16'd0;
      trn_group <= 2'd0;
      trn_mask <= 4'd0;
      trn_pwin <= 1'b0;
      tag_lane_on <= 1'b0;
      tag_delim <= 1'b0;
      tag_last <= 1'b0;
      tag_handoff <= 2'd0;
    end else begin
      // The index stops at INDEX_IDLE, past any burst, so a stale context never matches again.
      if (trn_load) begin
        word_index <= INDEX_BITS'(1);
      end else if (!word_index[INDEX_BITS-1]) begin
        word_index <= word_index + INDEX_BITS'(1);
      end
      trn_ref <= next_ref;
      trn_group <= cur_index[1:0];
      trn_mask <= next_mask;
      trn_pwin <= next_pwin;
      tag_lane_on <= next_lane_on;
      tag_delim <= next_delim;
      tag_last <= next_last;
      tag_handoff <= next_handoff;
    end
  end

  // hand-off capture at T = t_d - 3
  logic [47:0] handoff_bytes;
  logic        handoff_gclk;

  clock_gate u_handoff_gate (
    .clk     (clk),
    .en      ((adv & tag_handoff == 2'd1) | rst),
    .test_en (scan_en),
    .gclk    (handoff_gclk)
  );

  always_ff @(posedge handoff_gclk) begin
    handoff_bytes <= {trn_b_h2, trn_b_taps[7:0], trn_b_taps[15:8],
                      trn_b_taps[23:16], trn_b_taps[31:24], trn_b_taps[39:32]};
  end

  // tag of the live word
  logic [23:0] tag_payload;

  always_comb begin
    case (tag_handoff)
      2'd1: tag_payload = {live_onu, live_h0, trn_b_h1};
      2'd2: tag_payload = handoff_bytes[47:24];
      2'd3: tag_payload = handoff_bytes[23:0];
      default: tag_payload = {23'd0, tag_delim & trn_present};
    endcase
  end

  assign tag = {tag_payload, tag_handoff, tag_lane_on ? live_lane : 4'd0, tag_last, tag_delim};

  // writeback request
  logic        wb_pending;
  logic        wb_request;
  logic        wb_grant;
  logic        wb_latch;
  logic [7:0]  wb_elapsed;
  logic [7:0]  wb_time;
  logic [7:0]  wb_held_onu;
  logic [39:0] wb_held_low;
  logic [23:0] wb_held_high;
  logic [7:0]  wb_addr;
  logic [63:0] wb_data;
  logic        wb_low_gclk;
  logic        wb_high_gclk;

  assign wb_request = wb_valid | wb_pending;
  assign wb_grant = wb_request & ~rst & ~init_busy & ~recall;
  assign wb_latch = wb_valid & (wb_pending | ~wb_grant);
  assign wb_addr = wb_pending ? wb_held_onu : wb_onu;
  assign wb_data = wb_pending ? {wb_held_high, wb_held_low} : wb_word;
  assign wb_time = (wb_pending ? wb_elapsed : 8'd0) + {7'd0, adv};

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_pending <= 1'b0;
      wb_elapsed <= 8'd0;
      evt_writeback <= 1'b0;
    end else begin
      wb_pending <= wb_latch | (wb_pending & ~wb_grant);
      evt_writeback <= wb_grant;
      if (wb_latch) begin
        wb_elapsed <= {7'd0, adv};
      end else if (wb_pending) begin
        wb_elapsed <= wb_time;
      end
    end
  end

  clock_gate u_wb_low_gate (
    .clk     (clk),
    .en      (wb_latch | rst),
    .test_en (scan_en),
    .gclk    (wb_low_gclk)
  );

  always_ff @(posedge wb_low_gclk) begin
    wb_held_low <= wb_word[39:0];
  end

  clock_gate u_wb_high_gate (
    .clk     (clk),
    .en      (wb_latch | rst),
    .test_en (scan_en),
    .gclk    (wb_high_gclk)
  );

  always_ff @(posedge wb_high_gclk) begin
    wb_held_high <= wb_word[63:40];
    wb_held_onu <= wb_onu;
  end

  // guard figures
  logic [7:0] recall_time;
  logic       guard_gclk;

  assign recall_time = 8'd24 - (hold_entry[36:29] - time_now[7:0]);

  clock_gate u_guard_gate (
    .clk     (clk),
    .en      (hold_load | wb_grant | rst),
    .test_en (scan_en),
    .gclk    (guard_gclk)
  );

  always_ff @(posedge guard_gclk) begin
    if (rst) begin
      guard_recall <= 8'd0;
      guard_wb <= 8'd0;
    end else begin
      if (hold_load && recall_time > guard_recall) begin
        guard_recall <= recall_time;
      end
      if (wb_grant && wb_time > guard_wb) begin
        guard_wb <= wb_time;
      end
    end
  end

  // tap-store port: initialization, then recall, writeback and the MAC
  logic        port_ce;
  logic        port_we;
  logic [7:0]  port_addr;
  logic [63:0] port_wdata;
  logic [63:0] init_word;

  assign init_word = {8'h20, 40'd0, 8'h40, 8'd0};
  assign mac_gnt = mac_req & ~rst & ~init_busy & ~recall & ~wb_request;

  assign port_ce = ~rst & (init_busy | recall | wb_request | mac_req);

  always_comb begin
    if (init_busy) begin
      port_we = 1'b1;
      port_addr = init_addr;
      port_wdata = init_word;
    end else if (recall) begin
      port_we = 1'b0;
      port_addr = head[60:53];
      port_wdata = mac_wdata;
    end else if (wb_request) begin
      port_we = 1'b1;
      port_addr = wb_addr;
      port_wdata = wb_data;
    end else begin
      port_we = mac_we;
      port_addr = mac_addr;
      port_wdata = mac_wdata;
    end
  end

  tap_store_ram u_tap_store (
    .clk     (clk),
    .test_en (scan_en),
    .ce      (port_ce),
    .we      (port_we),
    .addr    (port_addr),
    .wdata   (port_wdata),
    .rdata   (port_rdata)
  );

  assign mac_rdata = port_rdata;

endmodule
