Run r13: ECO stage routed again from the guides
===============================================

Commit 29659fe, from a clean clone under the work area with an empty build
folder: ``make signoff THREADS=12 SIGNOFF_FLAGS=--record``, started 02:39
UTC. After its views were released (commit 7cca78b), the same clone ran
``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` again at that commit;
no stage's inputs had changed, so only sign-off and the own checks ran.

Diagnosis before the run
------------------------

In r11 and r12 the ECO stage's reroute stopped with DRT-1231 on scan pins
that no edit had touched, and held about 1,250 markers (M1 and M2 spacing)
over whole-die passes. To separate the edit from the reload, the router
was run on r12's ``route.odb`` with nothing changed (12 threads, the route
stage's layer settings, one pass). It read 508 markers at 30% of its first
pass and 793 at 60%, and then stopped with

    [ERROR DRT-1231] Pin u_mlse.g_stage\[0\].u_acs.u_register.g_group\[0\].g_slice\[3\].register\[1\]\[42\]$_DFF_P_/SE does not have access point

the same scan-enable pin as in the r11 and r12 ECO attempts. The routing
check of the same database finds no marker. So the router's reload of a
routed block, not the repair, makes the markers and the stop: pin access
on the reloaded database finds no access point where the wiring around a
pin is already in place. Keeping the unchanged routing is therefore not
possible on this block with this router.

Change
------

* ECO stage (``flow/eco.tcl``, ``flow/eco_route.tcl``): after the repair
  and the legalization of new and resized cells, every signal net loses
  its wires; the incremental global route gives the changed nets new
  guides and the others keep those of the global route stage, and the
  router routes the whole block again with the route stage's settings, in
  a session of its own. Before the run, the repair half of the new stage
  was run on a copy of r12's ``route.odb``: 10 nets changed, and the
  guided database held 83,499 signal nets, none wired and all guided.

All stages before the ECO stage are unchanged from r12, and their outputs
were identical: ``synth.v``, the repair, tree and global-route summaries
and ``route.odb`` compare equal byte for byte with r12's.

Results
-------

Stage times (12 threads): synthesis 629 s, placement 554 s, repair 53 s,
clock tree 265 s, global route 315 s, detailed route 4,411 s (32.3 GB),
ECO stage 4,398 s (29.9 GB), GDS 14 s, views 4 minutes.

The detailed route went 17,467, 1,723, 1,184, 30, 11, 11 and 0 markers, as
in r12. On the flow's extraction the routed block read setup +12.3 ps at
SS and hold -0.7 ps at FF, so the ECO stage ran its repair: 9 hold
endpoints, one hold buffer, 10 nets changed, worst hold +5.5 ps on the
extracted wires with the new nets estimated. The incremental global route
ended with GRT-0115 (congestion, allowed). The router then routed the
whole block from the guides in 4,257 s: 17,234, 1,796, 949, 17, 1, 1 and
0 markers. Wire length 396,274 um against 396,174 um before the stage.

=====================================  ========  ========  ==========================
Stage                                  WNS SS    Hold FF   Notes
=====================================  ========  ========  ==========================
global route                           -3.7      +11.2     no overflow
routed, flow extraction                +12.3     -0.7      0 markers
after ECO, flow extraction             +12.0     -1.2      0 markers, ``u_ffe.h0[2]``
after ECO, sign-off                    +12.5     +0.6      both modes
=====================================  ========  ========  ==========================

The row "after ECO, flow extraction" was read outside the flow from
``final.odb`` and ``final.spef`` in a session of its own (SPEF read ahead
of the SDC). The stage's own report, ``eco_summary.txt``, reads setup
+59.0 ps and hold -17.3 ps: ``flow/eco_finish.tcl`` extracts and reports in
one session without reading the SPEF back, so OpenSTA timed the block
without wire parasitics. The database and the SPEF are not affected; the
report was wrong (mended after this run, see the end of this record).

After the repair every hold endpoint read at least +5.5 ps on the old
wires, ``u_ffe.h0[2]`` included; after the reroute of the whole block
``u_ffe.h0[2]`` read -1.2 ps on the flow's extraction and +0.6 ps at
sign-off. Rerouting from the guides thus keeps the routing clean but does
not keep a repair margin of 5 ps.

Sign-off
--------

At commit 29659fe, with release 1.0's views still under ``views/``:
**SIGNOFF OPEN**, 28 checks passed, open only ``rebuilt``. With the views
of this run released (commit 7cca78b) and the pending list empty:
**SIGNOFF PASS**, 29 checks passed; not applicable ``frozen``,
``antenna``, ``levels``, ``faults`` and ``record`` (figures written by
``--record``). Every own check passed in both sign-off runs: scan shift of
16 chains, four-state reset run, gated-flop and SLVT shares, clocks at
every corner and the floorplan on the routed database.

====================  ==========================================================
Check                 Result
====================  ==========================================================
lock                  pass (the clone lay under the work area)
slack                 setup +12.5 ps at SS, hold +0.6 ps at FF, both modes
routing, lvs          pass (0 markers, no short, no open)
drc                   pass; the deck ran on 56 of 280 windows, and 36,274
                      markers in 17 rules that stock blocks break are not
                      judged
clocks                clock slew 37.8 ps at TT, port skew 28.3 ps at SS
ir                    VDD 1.36% (9.5 mV, at the tap store), VSS 1.46%
                      (10.2 mV, beside a leaf buffer at 88.9, 10.3 um)
power                 82.3 mW on the ``workload`` run at TT
rebuilt               pass against the views of this run
====================  ==========================================================

Own clock check on ``final.odb``, with extracted wires:

=======  =========  ===============  ==========  ==========
Corner   Flop skew  Macro lead       Flop mean   Insertion
=======  =========  ===============  ==========  ==========
SS       45.5 ps    19.5 to 66.1 ps  298.4 ps    327.0 ps
TT       35.7 ps    8.9 to 47.9 ps   220.4 ps    243.8 ps
FF       31.5 ps    2.0 to 36.4 ps   175.5 ps    197.2 ps
=======  =========  ===============  ==========  ==========

Worst paths at sign-off by unit (``make worst-paths``), the same in both
modes for hold:

==========  =======  ==============  ==============  =========================================================
Check       Slack    From            To              Endpoint
==========  =======  ==============  ==============  =========================================================
setup SS    12.5 ps  u_ffe           u_mlse          ``u_mlse.u_block...g_slice[0].register[1][27]``
setup SS    12.6 ps  input port      u_pkt_decoder   ``u_pkt_decoder.u_data2_gate.u_icg``
setup SS    13.4 ps  u_mlse          u_mlse          ``u_mlse.g_stage[0]...g_slice[0].register[1][26]``
setup SS    13.8 ps  u_mlse          u_mlse          ``u_mlse.g_stage[7]...g_slice[0].register[1][17]``
setup SS    15.9 ps  u_ffe           u_ffe           ``u_ffe.g_error[3].u_error.channel_positive[0]``
hold FF     0.6 ps   u_ffe           u_ffe           ``u_ffe.h0[2]``
hold FF     2.6 ps   u_ffe           u_ffe           ``u_ffe.h0[1]``
hold FF     3.0 ps   u_ffe           u_ffe           ``u_ffe.u_next.g_group[0].g_slice[0].register[1][30]``
hold FF     5.4 ps   u_mlse          u_mlse          ``u_mlse.g_stage[4]...g_slice[3].register[1][13]``
hold FF     6.4 ps   u_mlse          u_mlse          ``u_mlse.g_stage[4]...g_slice[3].register[1][5]``
==========  =======  ==============  ==============  =========================================================

``doc/img/place.svg`` (``make picture``) shows this run's ``final.odb``
by unit, and ``doc/img/layout.png`` (``make layout-picture``) its GDS.

Still open
----------

* The ECO stage's own timing report was taken without wire parasitics
  (above). ``flow/eco_finish.tcl`` now reads its SPEF back before the
  report. Rerun on this run's ``eco_routed.odb`` (8 threads, outside the
  flow's build folder), it wrote the same ``final.odb`` and ``final.v``
  byte for byte and a SPEF that differs only in its date line, and its
  report read setup +12.5 ps at SS and hold -1.2 ps at FF.
* Hold at FF is +0.6 ps at sign-off, on ``u_ffe.h0[2]``, a direct path
  from the hand-off registers through one AOI21. A full reroute moves such
  a path by several picoseconds, so the ECO's margin of 5 ps did not
  survive it. The flow's extraction reads this path 1.8 ps worse than
  sign-off's. Extracting ``final.odb`` with the platform's layer and via
  resistances (``setRC.tcl``) set first gave the same -1.2 ps, so the
  via resistance of the flow's extraction is not the cause; the cause is
  not known.
* The stage reroutes the whole block for any repair (about 70 minutes at
  12 threads), because the router cannot keep the unchanged wiring of this
  block (diagnosis above).

Found after this run
--------------------

Run r14 (``runs/r14-eco-hold-decap.rst``) found that the repair's
"+5.5 ps" for ``u_ffe.h0[2]`` rested on placement estimates of the nets
that ``repair_timing`` had touched, not on a cell added to its path; that
this run's ``final.odb`` holds no decap, since the stage put back fillers
only; and that the flow's 1.8 ps of hold pessimism came from reading the
SPEF once with two corners loaded.
