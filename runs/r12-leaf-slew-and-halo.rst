Run r12: leaf slew, side halo, ECO reroute
==========================================

Commit 6eed162, from a clean clone under the work area with an empty build
folder: ``make signoff THREADS=12 SIGNOFF_FLAGS=--record``, started 21:52
UTC. Its ECO stage stopped once (GRT-0116, below); commit 127a030 mended
that and the same clone went on with ``make signoff`` from the ECO stage,
since no input of the earlier stages had changed.

Changes from r11
----------------

Each was judged on r11's databases before the run.

* Grid: a 0.2 um halo at the macros' sides (was none). In r11 the core M8
  began 40 nm from the east rank's outer edge, and on the straddling VSS
  strap its V8 array stood beside the macro's. r11's ``route.odb`` with its
  grid rebuilt by the new script had no V8 cut of one array within 80 nm of
  another's (70 such pairs before, by an odb script that reads the via
  arrays), and sign-off's DRC windows over the east rank passed (23 of
  V8.S.1-2 before). ``signoff run --only power,ir`` on the same database
  read 1.37% and 1.44%, as before. The bump sources that
  ``flow/power_sources.py`` derives are unchanged.
* Clock tree: leaf binning. r11's three pins over the TT slew limit sat on
  two leaves below the clock gate of ``u_ffe.u_window.g_group[0].g_slice[0]``,
  whose flops every lane reads, so that the builder hung them across
  70 um. On r11's ``cts.odb`` those leaves read 70.4 ps at SS on the
  placement estimate; every other flop clock pin read 46.5 ps or less. The
  stage now bins the loads of such a leaf in 20 um squares behind BUFx4s,
  and the other leaves below the same gate too. Binning the slow leaves
  alone spread that gate's flops over 51 ps and raised flop skew at SS from
  39.0 to 49.9 ps on the stage's estimate; with the whole gate binned it
  read 39.6 ps, and the worst clock slew at TT 35.6 ps.
* ECO stage: detailed route in sessions of its own. A stop with DRT-1231
  removes the wires of the named nets and routes again, at most four times.
  Tried on r11's ``route.odb`` (6 threads): the first attempt stopped with
  DRT-1231 on the same scan-enable pin as in r11 (net ``net830``); the
  second passed that point and ended its first pass with 1,241 markers.
  That trial was stopped in its second pass to free the memory for this
  run, so its convergence was not seen there.

Results
-------

Stage times: synthesis 678 s, placement 760 s, repair 80 s, clock tree
406 s, global route 408 s, detailed route 4,412 s (30.5 GB), of which
1,621 s the process was held stopped while the ECO trial above used the
memory.

The clock-tree stage binned the same two leaves as in the trial (11 bins
under four leaves); its own check on ``cts.odb`` read flop skew 39.6, 33.4
and 30.7 ps at SS, TT and FF, the same figures as the trial.

============================  ========  ========  ==============================
Stage                         WNS SS    Hold FF   Notes
============================  ========  ========  ==============================
clock tree (estimate)         -1.0      +3.5      r11: -1.0 / +3.4
global route                  -3.7      +11.2     no overflow
routed, flow extraction       +12.3     -0.7      0 markers after seven passes
============================  ========  ========  ==============================

The detailed route went 17,467, 1,723, 1,184, 30, 11, 11 and 0 markers.

The ECO stage found hold at -0.7 ps at FF on the flow's extraction,
repaired it and rerouted the 10 changed nets' guides; the incremental
global route then stopped with GRT-0116 (congestion), although the block's
own global route had no overflow. Commit 127a030 lets that step allow the
congestion and leaves the decision to the detailed router. In the second
try the first route attempt stopped with DRT-1231 on the same pin as in
the r11 trial, and ``net830`` lost its wire. The second attempt read 1,257
markers after its first pass and 1,224 after its second, and stopped in
its third with DRT-1231 on another untouched pin (the SI pin of
``u_mlse.g_stage[5]...g_slice[0].register[1][34]``, net ``_008647_``).
The third attempt read 1,259 markers after its first pass. Each pass
covers the whole die and takes 15 to 20 minutes at 12 threads, against
a routed database whose routing check finds no marker, so the stage
neither keeps the unchanged routing in practice nor converges the way the
block's own route did (17,467, 1,723, 1,184, 30). The stage was still in
its third attempt when this record was written.

Sign-off of the routed database
-------------------------------

While the ECO stage ran, ``route.odb`` was streamed with ``flow/gds.py`` and
checked with ``signoff run`` (``-j 3``) and ``make check-clocks``, by
commands outside the flow, as for r11. This database has not had the ECO's
hold repair.

Verdict: **SIGNOFF FAIL**, 27 checks passed. ``drc`` and ``clocks`` failed
only on their pending rows, which nothing failed under any more ("remove
the row"); those rows are gone in commit f515a9b. ``rebuilt`` stayed open,
since no views were built from this database.

====================  ==========================================================
Check                 Result
====================  ==========================================================
lock                  pass (the clone lay under the work area)
slack                 setup +12.3 ps at SS, hold +1.0 ps at FF, both modes
routing, lvs          pass (0 markers, no short, no open)
drc                   pass; no V8.S.1-2 (23 in r11)
clocks                clock slew 39.6 ps at TT (67.7 in r11), port skew
                      29.8 ps at SS
ir                    VDD 1.36% (9.5 mV, at the tap store), VSS 1.47%
                      (10.3 mV, beside a leaf buffer at 88.9, 10.3 um)
power                 82.3 mW
equiv, rtl, gatesim   pass
record                the figures lie within the committed ``runs/signoff.csv``
====================  ==========================================================

Own clock check on the same database, with extracted wires:

=======  =========  ===============  ==========
Corner   Flop skew  Macro lead       Insertion
=======  =========  ===============  ==========
SS       45.7 ps    18.3 to 64.7 ps  327.7 ps
TT       36.6 ps    8.0 to 46.8 ps   244.5 ps
FF       33.1 ps    1.2 to 35.5 ps   198.0 ps
=======  =========  ===============  ==========

Thinnest paths at sign-off (``flow/worst_paths.py``):

==========  =======  ==============  ==============  =========================================================
Check       Slack    From            To              Endpoint
==========  =======  ==============  ==============  =========================================================
setup SS    12.3 ps  u_ffe           u_mlse          ``u_mlse.u_block...g_slice[0].register[1][27]``
setup SS    13.4 ps  input port      u_pkt_decoder   ``u_pkt_decoder.u_data2_gate.u_icg``
setup SS    13.7 ps  u_mlse          u_mlse          ``u_mlse.g_stage[0]...g_slice[0].register[1][26]``
hold FF     1.0 ps   u_ffe           u_ffe           ``u_ffe.h0[2]``
hold FF     2.3 ps   u_ffe           u_ffe           ``u_ffe.h0[1]``
hold FF     4.2 ps   u_burst_ctrl    u_burst_ctrl    ``u_burst_ctrl.head_near``
==========  =======  ==============  ==============  =========================================================

Still open
----------

* The ECO stage's reroute. Removing the named nets' wires gets past one
  DRT-1231 stop, but the router reads about 1,250 markers over the whole
  die against a database that the routing check finds clean, does not
  reduce them pass by pass, and stops on further pins. The next change is to
  route only the changed nets, with the rest of the wiring held, or to
  reroute the whole block from its guides (about 75 minutes here).
* ``rebuilt``: the views under ``views/`` are still those of release 1.0.
