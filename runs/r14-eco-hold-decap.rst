Run r14: ECO hold on extracted wires, decaps kept
=================================================

Commit 7aef93a, in a clone under the work area: ``make signoff
THREADS=12``. Its build folder was a copy of run r13's. Of the flow's
files only ``flow/eco.tcl``, ``flow/eco_finish.tcl``, ``flow/views.tcl``
and ``flow/check_floorplan.py`` differ from r13's commit, so the content
stamps left every stage through the detailed route in place, and the run
made the ECO stage, the GDS and sign-off. Those stages were therefore not
run again here; r13 built them from an empty build folder, and its
``route.odb`` equals r12's byte for byte.

Diagnosis before the run
------------------------

Three faults of the ECO stage were found on r13's databases, outside the
flow's build folder.

* **The repair's hold fix did not exist.** r13's repair reported
  ``u_ffe.h0[2]`` mended from -0.7 to at least +5.5 ps and one hold
  buffer inserted (its ``final.odb`` has five new HB4 cells, none on that
  path), but the path in ``final.odb`` has the same cells as in
  ``route.odb``. The repair, run again on a copy of r13's ``route.odb``
  with the path reported after it, read the register's output net at
  10.2 fF and 51.6 ps where the SPEF gave 7.3 fF and 45.2 ps, and the
  path at +6.6 ps: during ``repair_timing`` the extracted wires of the
  path's nets had given way to placement estimates, though none of its
  cells changed, and the estimates, not a cell, met the margin. After the
  reroute the path read -1.2 ps on the flow's extraction and +0.6 ps at
  sign-off.
* **The decaps were lost.** The stage's ``remove_fillers`` took out the
  decaps with the fillers, and ``flow/eco_finish.tcl`` put back fillers
  only. r13's ``route.odb`` had 53,058 decaps, 8,440 um2 or 88.7% of the
  fill; its ``final.odb`` had none.
* **The flow read hold at FF 1.8 ps worse than sign-off.** With the SS
  and FF corners loaded and the SPEF read once, ``u_ffe.h0[2]`` on r13's
  ``final.odb`` read -1.2 ps. Read with ``read_spef -corner`` for each
  corner it read +0.62 ps, and in a session with only the FF Liberty
  loaded (as sign-off times) also +0.62 ps, which is sign-off's +0.6.
  The SPEF written by the flow and sign-off's own SPEF of the same
  database are the same size, and sign-off's three are identical.

Change
------

* ``flow/eco.tcl``: the SPEF is read once for each corner, ahead of the
  SDC. The hold target on extracted wires is 10 ps. Each endpoint under
  it gets an HB1 delay cell at the input pin of its shortest path that
  has the most setup slack (at least 100 ps), chosen on the extracted
  wires before any edit, in up to three rounds; ``repair_timing -hold``
  then runs with the same margin as a backstop. Decaps and fillers go
  back after the legalization and before the reroute, with the global
  route stage's list, so the router sees the decaps as in the route
  stage.
* ``flow/eco_finish.tcl``: no filler step; SPEF per corner, then the SDC,
  before its report.
* ``flow/views.tcl``: the SDC view reads the SPEF for each corner.
* ``flow/check_floorplan.py --final``: the rows are fully filled and at
  least 75% of the fill is decap. It fails on r13's ``final.odb``
  (0.0% of 9,511 um2) and on r13's ``cts.odb`` (12,383 of 21,957 um2 of
  rows covered), and passes on r13's ``route.odb`` (88.7%).

Before the run, the repair half of the stage was run on a copy of r13's
``route.odb`` with the SPEF still read once (72 endpoints under 10 ps,
74 delay cells, no endpoint left under the target), and
``flow/eco_finish.tcl`` was run on r13's ``eco_routed.odb``: its report
read setup +12.4 ps at SS and hold +0.6 ps at FF, where the old one read
+12.0 and -1.2.

A first start of this run at commit f971336 (delay cells, decaps, SPEF
still read once) was stopped five minutes into its router, when the
per-corner reading above was found, so that the delay cells would be
chosen on sign-off's timing.

Results
-------

ECO stage 3,933 s (31.2 GB), of which the router 3,767 s; GDS 12 s;
views 2.6 minutes.

With the SPEF read for each corner, ``route.odb`` (the same as r13's) read
setup +12.3 ps at SS and hold +1.0 ps at FF, so the stage ran its repair:
26 endpoints under 10 ps, 26 delay cells in the first round and one more
in the second (``u_ffe.h0[2]`` at +9.8 ps after its first), no endpoint
left under the target, and ``repair_timing -hold`` found none. 53 nets
changed. The fill put back 53,046 decaps (8,438 um2, 88.7% of the fill).
The router routed the whole block from the guides in seven passes:
17,264, 1,720, 1,007, 17, 2, 2 and 0 markers. Wire length 396,232 um.

=====================================  ========  ========  ==========================
Stage                                  WNS SS    Hold FF   Notes
=====================================  ========  ========  ==========================
routed (r13's), SPEF read once         +12.3     -0.7      as the r13 stage read it
routed (r13's), SPEF for each corner   +12.3     +1.0      0 markers
after ECO, the stage's report          +10.3     +7.2      0 markers
after ECO, sign-off                    +10.3     +7.2      both modes
=====================================  ========  ========  ==========================

The stage's own report now reads what sign-off reads, to 0.1 ps. The
reroute took the thinnest endpoint, which was at 10 ps or more before it,
to +7.2 ps, and setup at SS from +12.3 to +10.3 ps.

Hold at FF of every endpoint under 25 ps, read on ``route.odb`` and on
``final.odb`` of this run with the SPEF for each corner (outside the flow,
two threads): the 26 endpoints that got delay cells read 14.6 ps or more
after the reroute. Over the 8,006 other endpoints the reroute moved hold
by -1.6 to +1.3 ps for 98% of them, and by -3.9 to +3.3 ps at the
extremes. Endpoints under 10 ps: 25 before the stage (26 counted by the
stage, whose slack the report rounds to two decimals), 9 after; under 8 ps: 10
before, 1 after.

Sign-off
--------

At commit 7aef93a, with release 1.1's views under ``views/``:
**SIGNOFF PASS**, 30 checks passed. Its ``rebuilt`` check, though, compared
release 1.1's views with the views left in the copied build folder, which
were r13's, so it did not judge this run's views (found in run r15). With
this run's views built by ``make views`` and released (commit c1cec84), ``make signoff THREADS=12 SIGNOFF_FLAGS=--record`` in the
same clone: **SIGNOFF PASS**, 29 checks passed, not applicable
``frozen``, ``antenna``, ``levels``, ``faults`` and ``record`` (figures
written). Every own check passed in both, the new fill and decap check
included.

====================  ==========================================================
Check                 Result
====================  ==========================================================
lock                  pass (the clone lay under the work area)
slack                 setup +10.3 ps at SS, hold +7.2 ps at FF, both modes
routing, lvs          pass (0 markers, no short, no open)
drc                   pass; the deck ran on 56 of 280 windows, and 36,403
                      markers in 17 rules that stock blocks break are not
                      judged
clocks                clock slew 38.0 ps at TT, port skew 29.0 ps at SS
ir                    VDD 1.36% (9.5 mV, at the tap store), VSS 1.47%
                      (10.3 mV, beside a leaf buffer at 88.9, 10.3 um)
power                 82.3 mW on the ``workload`` run at TT
size                  84,026 placed cells (flow count)
====================  ==========================================================

Own clock check on ``final.odb``, with extracted wires:

=======  =========  ===============  ==========  ==========
Corner   Flop skew  Macro lead       Flop mean   Insertion
=======  =========  ===============  ==========  ==========
SS       46.3 ps    18.8 to 65.6 ps  298.1 ps    327.5 ps
TT       36.4 ps    8.3 to 47.4 ps   220.1 ps    244.2 ps
FF       32.2 ps    1.4 to 36.0 ps   175.2 ps    197.7 ps
=======  =========  ===============  ==========  ==========

Worst paths at sign-off by unit (``make worst-paths``), the same in both
modes for hold:

==========  =======  ==============  ==============  =========================================================
Check       Slack    From            To              Endpoint
==========  =======  ==============  ==============  =========================================================
setup SS    10.3 ps  u_ffe           u_mlse          ``u_mlse.u_block...g_slice[0].register[1][27]``
setup SS    12.0 ps  input port      u_pkt_decoder   ``u_pkt_decoder.u_data2_gate.u_icg``
setup SS    14.2 ps  u_mlse          u_mlse          ``u_mlse.g_stage[6]...g_slice[0].register[1][17]``
setup SS    17.6 ps  u_ffe           u_mlse          ``u_mlse.u_block...g_slice[1].register[1][30]``
setup SS    17.7 ps  u_ffe           u_mlse          ``u_mlse.u_block...g_slice[0].register[1][22]``
hold FF     7.2 ps   u_mlse          u_mlse          ``u_mlse.g_stage[5]...g_slice[6].register[1][11]``
hold FF     8.7 ps   u_ffe           u_mlse          ``u_mlse.g_stage[1]...g_slice[4].register[1][18]``
hold FF     9.3 ps   u_ffe           u_ffe           ``u_ffe.g_lane[1].u_lane.partial_sum[6]``
hold FF     9.6 ps   u_ffe           u_mlse          ``u_mlse.g_stage[0]...g_slice[4].register[1][26]``
hold FF     9.6 ps   u_mlse          u_mlse          ``u_mlse.g_stage[5]...g_slice[6].register[1][3]``
==========  =======  ==============  ==============  =========================================================

``doc/img/place.svg`` (``make picture``) shows this run's ``final.odb``
by unit, and ``doc/img/layout.png`` (``make layout-picture``) its GDS.

Still open
----------

* The stage still reroutes the whole block for any repair (63 minutes of
  router at 12 threads). The reroute moves hold paths by a few
  picoseconds: the target of 10 ps left +7.2 ps.
* The delay cells are chosen on extracted wires, but the slack after an
  insertion is read with estimated wires on the two nets it touches; the
  second round therefore rests on estimates for those nets.
* Setup at SS fell from +12.5 ps (r13) to +10.3 ps on the same endpoint,
  ``u_mlse.u_block...register[1][27]``, from ``u_ffe.h0[1]``; the cause
  was not looked into.
* The stages before the ECO stage were not run again in this run (see
  the top of this record).
