diff -ruN a/rtl/acs_stage.sv b/rtl/acs_stage.sv
--- a/rtl/acs_stage.sv
+++ b/rtl/acs_stage.sv
@@ -11,6 +11,7 @@
   input  logic         rst,
   input  logic         scan_en,
   input  logic         adv,
+  input  logic [1:0]   soft_scale,
   input  logic [35:0]  candidates_in,
   input  logic [5:0]   pred_in,
   input  logic [3:0]   select_in,
@@ -75,17 +76,27 @@
   localparam int SOFT_AT = WINDOW_AT + 2 * KEPT;
   localparam int WIDTH = SOFT_AT + 4 * DONE;
 
-  // |gap| >> 3 from the one's complement of a negative gap
-  function automatic logic [3:0] soft_magnitude(input logic [8:0] gap);
-    logic [7:0] size;
-    logic       round;
-
-    size = gap[8] ? ~gap[7:0] : gap[7:0];
-    round = gap[8] & (&size[2:0]);
-    if (size[7] || (round && (&size[6:3])))
+  // |gap| >> (1 + scale) from the one's complement of a negative gap. A negative gap rounds up
+  // when the bits shifted out are all ones, which gives the shift of the true magnitude. Each
+  // shift saturates and rounds on its own and the code selects last: the gap is the latest
+  // signal of the stage and the code is static, so the select adds one gate to the loop's paths.
+  function automatic logic [3:0] saturate(input logic [7:0] shifted, input logic round);
+    if ((|shifted[7:4]) || (round && (&shifted[3:0])))
       return 4'd15;
     else
-      return size[6:3] + 4'(round);
+      return shifted[3:0] + 4'(round);
+  endfunction
+
+  function automatic logic [3:0] soft_magnitude(input logic [8:0] gap, input logic [1:0] scale);
+    logic [7:0]      size;
+    logic [3:0][3:0] by_code;
+
+    size = gap[8] ? ~gap[7:0] : gap[7:0];
+    by_code[0] = saturate({1'b0, size[7:1]}, gap[8] & size[0]);
+    by_code[1] = saturate({2'b0, size[7:2]}, gap[8] & (&size[1:0]));
+    by_code[2] = saturate({3'b0, size[7:3]}, gap[8] & (&size[2:0]));
+    by_code[3] = saturate({4'b0, size[7:4]}, gap[8] & (&size[3:0]));
+    return by_code[scale];
   endfunction
 
   // Steps 0 to 7 lie in the word before ours and steps 24 to 31 in the word after. During this
@@ -225,9 +236,9 @@
   always_comb begin
     soft_last = soft_in;
     if (PRIOR_LIVE)
-      soft_last[PRIOR_LANE*4 +: 4] = soft_magnitude(gap_start);
+      soft_last[PRIOR_LANE*4 +: 4] = soft_magnitude(gap_start, soft_scale);
     if (FIRST_LIVE)
-      soft_last[FIRST_LANE*4 +: 4] = soft_magnitude(gap_mid);
+      soft_last[FIRST_LANE*4 +: 4] = soft_magnitude(gap_mid, soft_scale);
   end
 
   // stage register
diff -ruN a/rtl/kainji_eq.sv b/rtl/kainji_eq.sv
--- a/rtl/kainji_eq.sv
+++ b/rtl/kainji_eq.sv
@@ -51,6 +51,7 @@
   logic [15:0]  step;
   /* verilator lint_on UNUSEDSIGNAL */
   logic [15:0]  pattern;
+  logic [1:0]   soft_scale;
 
   // MAC tap-store access
   logic         mac_req;
@@ -167,6 +168,7 @@
     .mac_rdata     (mac_rdata),
     .step          (step),
     .pattern       (pattern),
+    .soft_scale    (soft_scale),
     .evt_late      (evt_late),
     .evt_far       (evt_far),
     .evt_overlap   (evt_overlap),
@@ -296,23 +298,24 @@
   );
 
   mlse u_mlse (
-    .clk       (clk),
-    .rst       (rst),
-    .scan_en   (scan_en),
-    .adv       (adv_det),
-    .y_data    (y_data),
-    .y_delim   (y_delim),
-    .y_last    (y_last),
-    .y_lane    (y_lane),
-    .h0        (h0),
-    .h1        (h1),
-    .h2        (h2),
-    .pattern   (pattern),
-    .det_dec   (det_dec),
-    .det_soft  (det_soft),
-    .det_y     (det_y),
-    .det_delim (det_delim),
-    .det_last  (det_last)
+    .clk        (clk),
+    .rst        (rst),
+    .scan_en    (scan_en),
+    .adv        (adv_det),
+    .y_data     (y_data),
+    .y_delim    (y_delim),
+    .y_last     (y_last),
+    .y_lane     (y_lane),
+    .h0         (h0),
+    .h1         (h1),
+    .h2         (h2),
+    .pattern    (pattern),
+    .soft_scale (soft_scale),
+    .det_dec    (det_dec),
+    .det_soft   (det_soft),
+    .det_y      (det_y),
+    .det_delim  (det_delim),
+    .det_last   (det_last)
   );
 
   dec_output u_dec_output (
diff -ruN a/rtl/mlse.sv b/rtl/mlse.sv
--- a/rtl/mlse.sv
+++ b/rtl/mlse.sv
@@ -16,6 +16,7 @@
   input  logic [7:0]   h1,
   input  logic [7:0]   h2,
   input  logic [15:0]  pattern,
+  input  logic [1:0]   soft_scale,
   output logic [15:0]  det_dec,
   output logic [79:0]  det_soft,
   output logic [127:0] det_y,
@@ -194,6 +195,7 @@
       .rst               (rst),
       .scan_en           (scan_en),
       .adv               (adv),
+      .soft_scale        (soft_scale),
       .candidates_in     (candidates_bus[s]),
       .pred_in           (pred_bus[s]),
       .select_in         (select_bus[s]),
diff -ruN a/rtl/pkt_decoder.sv b/rtl/pkt_decoder.sv
--- a/rtl/pkt_decoder.sv
+++ b/rtl/pkt_decoder.sv
@@ -37,6 +37,7 @@
 
   output logic [15:0] step,
   output logic [15:0] pattern,
+  output logic [1:0]  soft_scale,
 
   input  logic        evt_late,
   input  logic        evt_far,
@@ -301,7 +302,8 @@
     .guard_recall  (guard_recall),
     .guard_wb      (guard_wb),
     .step          (step),
-    .pattern       (pattern)
+    .pattern       (pattern),
+    .soft_scale    (soft_scale)
   );
 
   // response
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -29,11 +29,13 @@
   input  logic [7:0]  guard_wb,
 
   output logic [15:0] step,
-  output logic [15:0] pattern
+  output logic [15:0] pattern,
+  output logic [1:0]  soft_scale
 );
 
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_STEP = 8'h01;
+  localparam logic [7:0] ADDR_SOFT = 8'h02;
   localparam logic [7:0] ADDR_PATTERN = 8'h03;
   localparam logic [7:0] ADDR_STATUS = 8'h04;
   localparam logic [7:0] ADDR_TIME = 8'h05;
@@ -83,6 +85,16 @@
 
   assign step = {1'b0, step_track_ch, 1'b0, step_track_ffe, 1'b0, step_train_ch, 1'b0, step_train_ffe};
 
+  // Soft-value scale, on the free clock with a hold mux, so that the enable of the setting
+  // clock gate keeps its two addresses.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      soft_scale <= 2'd2;
+    end else if (wr_en && addr == ADDR_SOFT) begin
+      soft_scale <= wr_data[1:0];
+    end
+  end
+
   // status flags, raised in the clock of a clearing write they stay set
   logic [6:0] status;
   logic [6:0] status_raise;
@@ -151,6 +163,7 @@
     case (addr)
       ADDR_ID: rd_data = ID_VALUE;
       ADDR_STEP: rd_data = {16'd0, step};
+      ADDR_SOFT: rd_data = {30'd0, soft_scale};
       ADDR_PATTERN: rd_data = {16'd0, pattern};
       ADDR_STATUS: rd_data = {23'd0, init_done, 1'b0, status};
       ADDR_TIME: rd_data = {8'd0, time_base};
