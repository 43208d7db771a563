diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-25 18:31:58.351065147 +0000
+++ b/tb/README.rst	2026-12-25 18:32:01.225783184 +0000
@@ -5,7 +5,9 @@
 parameters) from a recorded case and checks it at its ports. A case is
 produced by the reference model in ``model/`` and stored under
 ``tests/cases/NAME/``. The run picks it with ``+test=NAME``, and the clock
-period comes from ``+period_ns`` (1.0 ns if it is not given).
+period comes from ``+period_ns`` (1.0 ns if it is not given). With
+``+cases=DIR`` the case is read from ``DIR/NAME/`` instead, for example from
+the cases of a patched copy of the tree (``+cases=build/eco/src/tests/cases``).
 
 Every clock the bench drives ``rst_n``, ``smp_valid``, ``smp_data`` and
 ``rsp_ready`` exactly as the case gives them, and it holds ``scan_en`` and
@@ -72,6 +74,9 @@
 latency                     281 advancing cycles at every mark of the run
 guard                       recall and writeback times in every ``GUARD`` read
                             at most 24
+soft values                 every compared soft value in -15 to 15 with the sign of
+                            its decision, and at most -1 for a -1 decision
+``SOFT`` reads              the code of the last ``SOFT`` write since reset, or 2
 ==========================  ===========================================================
 
 For its own rules the bench mirrors the reset synchronizer. The block is
@@ -89,7 +94,9 @@
 delimiter word ``t_d`` and last word ``t_l``. At a ``dec_first`` pulse with
 index ``k`` the latency is ``k - t_d + 1``, and ``dec_last`` must give the
 same latency from ``t_l``. The responses to ``GUARD`` reads give the worst
-recall and writeback times.
+recall and writeback times. The bench also keeps the ``SOFT`` code from the
+register writes it has sent, sets it to 2 in reset, and checks every
+``SOFT`` read against it.
 
 Reset from a random start
 -------------------------
@@ -160,6 +167,13 @@
 
     build/tb/obj/kainji_eq_tb +test=reset_start +verilator+rand+reset+2 +verilator+seed+3 +period_ns=1
 
+The ``soft_scale`` case runs only on the patched copy of the tree. In the
+ECO's design file it takes the place of the fifth ``reset_start`` seed,
+which moves to the extra benches, because a design allows twelve runs. By
+hand, with a bench built from the patched copy's RTL, from the root::
+
+    build/tb/obj/kainji_eq_tb +test=soft_scale +cases=build/eco/src/tests/cases +period_ns=1
+
 Mutants that no port can observe
 --------------------------------
 
@@ -186,7 +200,7 @@
 
 The third keeps the clock gate of the ``ANNOUNCE`` counters open
 (``rst`` stuck at 1 in ``evt_accept | evt_reject | rst``, the enable of
-``u_pkt_decoder.u_regs.u_announce_gate``, ``rtl/reg_file.sv`` line 112).
+``u_pkt_decoder.u_regs.u_announce_gate``, ``rtl/reg_file.sv`` line 124).
 The counters load ``accepted + evt_accept`` and ``rejected + evt_reject``,
 so an edge without an event loads the values they already hold. Only the
 gate's toggling changes.
@@ -199,3 +213,12 @@
 The check sets such mutants aside only when its proof finishes within its
 time, which it does not on this design. The ``reset_start`` runs start
 these stages and counters from random values, and the four still survive.
+
+On the patched RTL of release 1.3 the draw leaves the same four survivors
+(90% of all mutants and 95% of the control mutants killed). None of its
+mutants falls in the new soft-scale logic, so the draw says nothing about
+it. Mutations made by hand there were each caught by ``soft_scale``: the
+``SOFT`` write taking effect one clock late, the odd
+lanes reading the code one advancing cycle late, the rounding of code 3
+taken from the wrong bits, the rounding up to 16 left out of the
+saturation, and ``max(m, 1)`` dropped from the sign rule.
diff -ruN a/tb/kainji_eq_tb.sv b/tb/kainji_eq_tb.sv
--- a/tb/kainji_eq_tb.sv	2026-12-25 18:31:58.351294788 +0000
+++ b/tb/kainji_eq_tb.sv	2026-12-25 18:31:58.358188086 +0000
@@ -14,6 +14,8 @@
   localparam int LATENCY = 281;
   localparam int GUARD_ADVANCES = 24;
   localparam logic [7:0] GUARD_ADDRESS = 8'h08;
+  localparam logic [7:0] SOFT_ADDRESS = 8'h02;
+  localparam logic [1:0] SOFT_RESET = 2'd2;
   localparam int TIME_MASK = 32'h00FF_FFFF;
 
   // A flag that is this many pulses overdue is reported as missing, so a flag a few
@@ -23,6 +25,7 @@
   localparam int RSP_MORE = 0;
   localparam int RSP_LAST = 1;
   localparam int RSP_GUARD = 2;
+  localparam int RSP_SOFT = 3;
 
   // dut ports
   logic        clk;
@@ -86,6 +89,7 @@
   // run control
   real   period;
   string test_name;
+  string cases_root;
   string case_dir;
   int    clocks;
   int    packet_words;
@@ -138,6 +142,8 @@
   bit          guard_seen;
   int          recall_worst;
   int          writeback_worst;
+  logic [1:0]  soft_code;
+  logic [1:0]  soft_reads [$];
   logic        first_held;
   logic        last_held;
 
@@ -179,7 +185,7 @@
     int fd;
 
     loaded = 1'b0;
-    case_dir = {"tests/cases/", test_name, "/"};
+    case_dir = {cases_root, "/", test_name, "/"};
     fd = $fopen({case_dir, "count.hex"}, "r");
     if (fd == 0) begin
       abandon({"cannot open ", case_dir, "count.hex"});
@@ -273,12 +279,23 @@
 
   task automatic execute_packet();
     logic [3:0] kind;
+    logic [7:0] address;
 
     kind = packet[0][31:28];
+    address = packet[0][7:0];
     case (kind)
       4'd1: if (packet_size == 2) announce(packet[0], packet[1]);
-      4'd3: if (packet_size == 1)
-        response_kinds.push_back(packet[0][7:0] == GUARD_ADDRESS ? RSP_GUARD : RSP_LAST);
+      4'd2: if (packet_size == 2 && address == SOFT_ADDRESS) soft_code = packet[1][1:0];
+      4'd3: if (packet_size == 1) begin
+        if (address == GUARD_ADDRESS) begin
+          response_kinds.push_back(RSP_GUARD);
+        end else if (address == SOFT_ADDRESS) begin
+          response_kinds.push_back(RSP_SOFT);
+          soft_reads.push_back(soft_code);
+        end else begin
+          response_kinds.push_back(RSP_LAST);
+        end
+      end
       4'd5: if (packet_size == 1) begin
         response_kinds.push_back(RSP_MORE);
         response_kinds.push_back(RSP_LAST);
@@ -370,6 +387,18 @@
     end
   endtask
 
+  // soft values within -15..15, signed as their decisions
+  task automatic check_soft_range();
+    logic signed [4:0] value;
+
+    for (int lane = 0; lane < 16; lane++) begin
+      value = dec_soft[lane*5 +: 5];
+      if (dec_data[lane] ? value < 0 : (value >= 0 || value == -16))
+        mismatch($sformatf("dec pulse %0d lane %0d soft value %0d with decision %b",
+                           decision_index, lane, value, dec_data[lane]));
+    end
+  endtask
+
   task automatic check_decision();
     logic [103:0] expected;
 
@@ -384,6 +413,8 @@
       if (expected[98] && dec_soft !== expected[95:16])
         mismatch($sformatf("dec pulse %0d dec_soft %h, expected %h", decision_index,
                            dec_soft, expected[95:16]));
+      if (expected[98])
+        check_soft_range();
     end else if (decision_index == decision_words) begin
       mismatch($sformatf("more than %0d dec pulses", decision_words));
     end
@@ -411,6 +442,11 @@
     guard_seen = 1'b1;
   endtask
 
+  task automatic check_soft_read(logic [31:0] value, logic [1:0] code);
+    if (value !== {30'd0, code})
+      mismatch($sformatf("SOFT read %h, expected %0d from the writes since reset", value, code));
+  endtask
+
   task automatic check_response();
     logic [63:0] expected;
     int          kind;
@@ -436,6 +472,8 @@
       mismatch($sformatf("rsp_last %b, expected %0d for this read", rsp_last, kind != RSP_MORE));
     if (kind == RSP_GUARD)
       take_guard(rsp_data);
+    if (kind == RSP_SOFT)
+      check_soft_read(rsp_data, soft_reads.pop_front());
   endtask
 
   // outputs and handshakes as they are just before the edge
@@ -514,6 +552,8 @@
       waiting_first.delete();
       waiting_last.delete();
       response_kinds.delete();
+      soft_reads.delete();
+      soft_code = SOFT_RESET;
     end else begin
       since_reset++;
     end
@@ -604,11 +644,14 @@
     guard_seen = 1'b0;
     recall_worst = 0;
     writeback_worst = 0;
+    soft_code = SOFT_RESET;
     first_held = 1'b0;
     last_held = 1'b0;
 
     period = 1.0;
     void'($value$plusargs("period_ns=%f", period));
+    cases_root = "tests/cases";
+    void'($value$plusargs("cases=%s", cases_root));
     test_name = "";
     if (!$value$plusargs("test=%s", test_name)) begin
       abandon("no +test=NAME given");
