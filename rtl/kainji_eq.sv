// Kainji-EQ burst-mode equalizer and MLSE receiver, top level
module kainji_eq #(
  parameter int FFE_TAPS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,

  input  logic        smp_valid,
  input  logic [95:0] smp_data,

  output logic        dec_valid,
  output logic [15:0] dec_data,
  output logic [79:0] dec_soft,
  output logic        dec_first,
  output logic        dec_last,

  input  logic        pkt_valid,
  output logic        pkt_ready,
  input  logic [31:0] pkt_data,
  input  logic        pkt_last,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [31:0] rsp_data,
  output logic        rsp_last
);

  // reset and advance
  logic         rst;
  logic [95:0]  live_data;
  logic         adv_in;
  logic         adv_trn;
  logic         adv_ffe;
  logic         adv_det;
  logic         adv_ctl;

  // announcements and registers
  logic         ann_valid;
  logic [7:0]   ann_onu;
  logic [23:0]  ann_start;
  logic [3:0]   ann_lane;
  logic [7:0]   ann_pre;
  logic [15:0]  ann_len;
  logic         queue_full;
  logic         init_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]  step;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]  pattern;
  logic [1:0]   soft_scale;

  // MAC tap-store access
  logic         mac_req;
  logic         mac_we;
  logic [7:0]   mac_addr;
  logic [63:0]  mac_wdata;
  logic         mac_gnt;
  logic [63:0]  mac_rdata;

  // events and status
  logic         evt_late;
  logic         evt_far;
  logic         evt_overlap;
  logic         evt_order;
  logic         evt_bad_ann;
  logic         evt_accept;
  logic         evt_writeback;
  logic         evt_absent;
  logic [23:0]  time_base;
  logic [2:0]   queue_count;
  logic         hold_full;
  logic [7:0]   guard_recall;
  logic [7:0]   guard_wb;

  // trainer
  logic         trn_load;
  logic [39:0]  trn_taps;
  logic [7:0]   trn_h0;
  logic [7:0]   trn_h1;
  logic [7:0]   trn_h2;
  logic [15:0]  trn_ref;
  logic [1:0]   trn_group;
  logic [3:0]   trn_mask;
  logic         trn_pwin;
  logic [39:0]  trn_b_taps;
  logic [7:0]   trn_b_h1;
  logic [7:0]   trn_b_h2;
  logic         trn_present;

  // delay line
  logic [31:0]  tag;
  logic [95:0]  dl_data;
  logic [31:0]  dl_tag;

  // main FFE and writeback
  logic [127:0] y_data;
  logic         y_delim;
  logic         y_last;
  logic [3:0]   y_lane;
  logic [7:0]   h0;
  logic [7:0]   h1;
  logic [7:0]   h2;
  logic         wb_valid;
  logic [7:0]   wb_onu;
  logic [63:0]  wb_word;

  // detector
  logic [15:0]  det_dec;
  logic [79:0]  det_soft;
  logic [127:0] det_y;
  logic         det_delim;
  logic         det_last;

  // Scan chains are inserted in the netlist. In RTL scan_in is open and scan_out is 0.
  assign scan_out = '0;

  reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  smp_input u_smp_input (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .live_data (live_data),
    .adv_in    (adv_in),
    .adv_trn   (adv_trn),
    .adv_ffe   (adv_ffe),
    .adv_det   (adv_det),
    .adv_ctl   (adv_ctl)
  );

  pkt_decoder #(
    .FFE_TAPS (FFE_TAPS)
  ) u_pkt_decoder (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .pkt_valid     (pkt_valid),
    .pkt_data      (pkt_data),
    .pkt_last      (pkt_last),
    .rsp_ready     (rsp_ready),
    .pkt_ready     (pkt_ready),
    .rsp_valid     (rsp_valid),
    .rsp_data      (rsp_data),
    .rsp_last      (rsp_last),
    .ann_valid     (ann_valid),
    .ann_onu       (ann_onu),
    .ann_start     (ann_start),
    .ann_lane      (ann_lane),
    .ann_pre       (ann_pre),
    .ann_len       (ann_len),
    .queue_full    (queue_full),
    .init_done     (init_done),
    .mac_req       (mac_req),
    .mac_we        (mac_we),
    .mac_addr      (mac_addr),
    .mac_wdata     (mac_wdata),
    .mac_gnt       (mac_gnt),
    .mac_rdata     (mac_rdata),
    .step          (step),
    .pattern       (pattern),
    .soft_scale    (soft_scale),
    .evt_late      (evt_late),
    .evt_far       (evt_far),
    .evt_overlap   (evt_overlap),
    .evt_order     (evt_order),
    .evt_bad_ann   (evt_bad_ann),
    .evt_accept    (evt_accept),
    .evt_writeback (evt_writeback),
    .evt_absent    (evt_absent),
    .time_base     (time_base),
    .queue_count   (queue_count),
    .hold_full     (hold_full),
    .guard_recall  (guard_recall),
    .guard_wb      (guard_wb)
  );

  burst_ctrl u_burst_ctrl (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .adv           (adv_ctl),
    .ann_valid     (ann_valid),
    .ann_onu       (ann_onu),
    .ann_start     (ann_start),
    .ann_lane      (ann_lane),
    .ann_pre       (ann_pre),
    .ann_len       (ann_len),
    .queue_full    (queue_full),
    .init_done     (init_done),
    .mac_req       (mac_req),
    .mac_we        (mac_we),
    .mac_addr      (mac_addr),
    .mac_wdata     (mac_wdata),
    .mac_gnt       (mac_gnt),
    .mac_rdata     (mac_rdata),
    .pattern       (pattern),
    .evt_late      (evt_late),
    .evt_far       (evt_far),
    .evt_overlap   (evt_overlap),
    .evt_order     (evt_order),
    .evt_bad_ann   (evt_bad_ann),
    .evt_accept    (evt_accept),
    .evt_writeback (evt_writeback),
    .time_base     (time_base),
    .queue_count   (queue_count),
    .hold_full     (hold_full),
    .guard_recall  (guard_recall),
    .guard_wb      (guard_wb),
    .trn_load      (trn_load),
    .trn_taps      (trn_taps),
    .trn_h0        (trn_h0),
    .trn_h1        (trn_h1),
    .trn_h2        (trn_h2),
    .trn_ref       (trn_ref),
    .trn_group     (trn_group),
    .trn_mask      (trn_mask),
    .trn_pwin      (trn_pwin),
    .trn_b_taps    (trn_b_taps),
    .trn_b_h1      (trn_b_h1),
    .trn_b_h2      (trn_b_h2),
    .trn_present   (trn_present),
    .tag           (tag),
    .wb_valid      (wb_valid),
    .wb_onu        (wb_onu),
    .wb_word       (wb_word)
  );

  trainer #(
    .FFE_TAPS (FFE_TAPS)
  ) u_trainer (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .adv         (adv_trn),
    .live_data   (live_data),
    .trn_load    (trn_load),
    .trn_taps    (trn_taps),
    .trn_h0      (trn_h0),
    .trn_h1      (trn_h1),
    .trn_h2      (trn_h2),
    .trn_ref     (trn_ref),
    .trn_group   (trn_group),
    .trn_mask    (trn_mask),
    .trn_pwin    (trn_pwin),
    .mu_ffe      (step[2:0]),
    .mu_ch       (step[6:4]),
    .trn_b_taps  (trn_b_taps),
    .trn_b_h1    (trn_b_h1),
    .trn_b_h2    (trn_b_h2),
    .trn_present (trn_present)
  );

  delay_line u_delay_line (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .adv     (adv_in),
    .wr_data (live_data),
    .wr_tag  (tag),
    .rd_data (dl_data),
    .rd_tag  (dl_tag)
  );

  ffe #(
    .FFE_TAPS (FFE_TAPS)
  ) u_ffe (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .adv        (adv_ffe),
    .dl_data    (dl_data),
    .dl_tag     (dl_tag),
    .mu_ffe     (step[10:8]),
    .mu_ch      (step[14:12]),
    .det_dec    (det_dec),
    .det_y      (det_y),
    .y_data     (y_data),
    .y_delim    (y_delim),
    .y_last     (y_last),
    .y_lane     (y_lane),
    .h0         (h0),
    .h1         (h1),
    .h2         (h2),
    .wb_valid   (wb_valid),
    .wb_onu     (wb_onu),
    .wb_word    (wb_word),
    .evt_absent (evt_absent)
  );

  mlse u_mlse (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .adv        (adv_det),
    .y_data     (y_data),
    .y_delim    (y_delim),
    .y_last     (y_last),
    .y_lane     (y_lane),
    .h0         (h0),
    .h1         (h1),
    .h2         (h2),
    .pattern    (pattern),
    .soft_scale (soft_scale),
    .det_dec    (det_dec),
    .det_soft   (det_soft),
    .det_y      (det_y),
    .det_delim  (det_delim),
    .det_last   (det_last)
  );

  dec_output u_dec_output (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .adv       (adv_det),
    .det_dec   (det_dec),
    .det_soft  (det_soft),
    .det_delim (det_delim),
    .det_last  (det_last),
    .dec_valid (dec_valid),
    .dec_data  (dec_data),
    .dec_soft  (dec_soft),
    .dec_first (dec_first),
    .dec_last  (dec_last)
  );

endmodule
