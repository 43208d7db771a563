R04: scan, clock tree and global route
======================================

The flow ran from synthesis with the scan stage in place, 8 threads, on
commit 66f12cb and its successors up to c31d33f. Synthesis gave 76,416 cells
and 11,019 flops. The scan stage turned 11,017 of them into SDFH and kept the
two reset synchronizer flops plain. The floorplan, now sized from the scan
netlist, came out at 193.81 x 129.60 um (51.8%), against 187.76 x 125.28 um
before.

Scan enable at 1 GHz
--------------------

The first repair after stitching ended at -37.9 ps, TNS -19.8 ns. Every
failing path started at ``scan_en``: the flow had freed the port from its
case analysis so that shift paths would get hold repair, and 400 ps of input
delay plus an 11,000-pin tree does not fit in one cycle::

    400.0  400.0 v input external delay
    ...
    954.6 v u_mlse.g_stage[2]...register[1][8]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
    -37.9   slack (VIOLATED)

``scan_en`` only changes in shift, which sign-off times at 10 ns in its own
mode. The flow now gives it ten cycles of setup. Repair then gave WNS
+2.2 ps, TNS 0, with 77,028 cells and 57 SLVT.

Clock tree
----------

The tree builder takes the 208 clock gates as macro sinks and the 113
ungated flops as a separate register tree. Four trees were compared on the
repaired database. Arrivals are the late rise at SS on placement estimates.

====  ======================================  ==========  ==========  ===========  =========  ========
Tree  Settings                                Gates (ps)  Gated (ps)  Hold cells   Setup SS   Hold FF
====  ======================================  ==========  ==========  ===========  =========  ========
a     default gate clusters (4, 84 um),       212-348     305-434     4,320        -2.8       -35.3
      setup pass after hold
b     gate clusters 20 um, hold last,         234-327     322-444     3,820        -97.3      -22.3
      setup may be lost
b'    as b, hold may not cost setup           234-327     322-444     1,630        -13.7      -22.3
c     as b', without insertion delay          220-299     303-397     3,975        -70.2      +1.7
d     as b', tree may cross the macros        239-327     322-417     162          -1.3       -2.1
e     as d, gate clusters of 8 within 40 um   178-344     292-430     143          -10.5      -19.1
====  ======================================  ==========  ==========  ===========  =========  ========

In tree a the last setup pass removed buffers that hold repair had placed,
so hold failed again. In tree b, hold repair with setup violations allowed
put HB4 delay cells on the shared input net of ``pkt_data``, ahead of the
packet decoder's state logic, which lost 97 ps of setup. Tree c balanced the
gates better but clocked the ungated flops about 90 ps ahead of the gated
ones and needed as many hold cells as tree a.

Per clock gate, the gated flops trail their gate by 80 to 100 ps (the gate
and one or two buffer levels), so the spread comes from the gates' own
arrivals, and the latest gates stood north and east of the tap store. The
macros block only M1 to M4, so tree d lets the tree cross them. That cut the
hold cells from 1,630 to 162 and the latest gated flop from 444 to 417 ps.
Tree d was kept for routing; tree b' had been routed for 45 minutes and was
stopped.

The project's clock check on tree b' (run before tree d existed) read a skew of 115.4 ps at SS (93.1 at
TT, 82.3 at FF) and a worst insertion of 422.5 ps at SS, against 60 ps and
400 ps in the specification. The latest pin is in the announcement queue
(``u_burst_ctrl.u_queue.g_slot[0]``). The shares check read 10,906 of 11,019
flops behind a clock gate (98.97%) and 0.72% SLVT cells.

Global route
------------

Global routing on M2 to M7 with a 0.25 adjustment finished with no overflow
on both trees. Usage was 42.8% on M2, 29.6% on M3, 18.0% on M4 and under 5%
on M5 to M7. Global-route parasitics moved setup on tree b' from -13.7 ps to
-79.0 ps before repair; one round of setup and hold repair under incremental
routing gave:

=========  ==========  ==========  =========  =========  ======  =====
Stage      WNS SS      TNS SS      Hold SS    Hold FF    Cells   SLVT
=========  ==========  ==========  =========  =========  ======  =====
placed     +2.2        0           n/a        -6.7       77,028  57
tree b'    -13.7       -43.1       +6.3       -22.3      83,395  597
global b'  -3.6        -5.3        +16.7      +5.3       83,504  779
tree d     -1.3        -3.1        +15.8      -2.1       83,267  n/a
global d   -2.4        -4.2        +16.7      +5.0       83,386  813
=========  ==========  ==========  =========  =========  ======  =====

The first try at filling stopped on ``DPL-0050 No fillers found for
SLVTN``: SLVT cells stand on their own implant, so each flavour now gets its
own fillers and decaps.

Sign-off on the global-route netlist
------------------------------------

``signoff run --only`` on the global-route database of tree d (a copy of the
configuration pointing at it) passed placement, size, structure, grid,
equiv, crossings and macros, and ``gatesim`` passed all 22 runs (the eleven
bench runs on the synthesized and on the final netlist) in 333 s. The
``rtl`` check failed::

    fail registers: 157 of 11215 registers' next states differ from the RTL
    note: 162 registers of the RTL have no partner: u_mlse.g_stage[6].u_acs.known_out[23], ...
    note: 3 registers of the final netlist have no partner: _132244_, _132245_, _132246_

The unpaired registers are bits that synthesis merged with equal bits (the
ACS stages' known flags, the detector's candidate bus, tap-update readout
bits) and the packet decoder's state, which the FSM pass re-encoded into
three anonymous flops. A trial synthesis with ``keep`` on every register and
no FSM recoding (76,937 cells, 11,168 flops) left 22 RTL registers unpaired
and 155 differing, so it was not taken into the flow. The check stays open.
