R06: first routed block and first full sign-off
===============================================

The global-route database of run r04 (tree d) was routed again with the
router stopped after five passes (``-droute_end_iter 4``, 14 threads): 54
minutes, 30.9 GB at peak, 388 mm of wire and 794,325 vias, and 37 markers
left, the same as pass 4 of run r05::

    Viol/Layer          M3     M5     M6     M7
    Metal Spacing        0     14     17      1
    Short                2      0      3      0

The ECO stage was not run in this session. The routed database
``route.odb`` was streamed with KLayout (193,429 instances, 1,002,744 vias,
none lost) and signed off through a copy of ``signoff/kainji_eq.toml`` whose
``[files]`` point at ``route.odb`` and its GDS, with ``-j 10``. The pending
list held only the two ``rtl`` rows when the run started, so every other
miss below is printed as FAIL; the committed pending list now has a row for
each.

Sign-off
--------

=============  ===============  =====================================================================
Check          Result           Figure
=============  ===============  =====================================================================
lock, design   pass
bench          pass             14 of 14 items
coverage       pass             4 of 4 items, one exclusion
gatesim        pass             22 of 22 runs on the synthesized and the routed netlist
size           pass
equiv          pass             compared with ``scan_en`` = 0
rtl            open             157 registers differ, 162 RTL registers unpaired (run r04)
structure      pass
crossings      pass
placement      pass
grid           pass
power          pass             estimate, typical-only macro views
parasitics     pass
corners        pass
slack          fail             34 of 36 items; setup met in both modes at every corner;
                                hold at FF -2.4 ps on one scan input, 1 of 22,607 endpoints
clocks         fail             8 of 10 items; clock-pin slew at TT 76.1 ps at the reset
                                synchronizer's second stage, against 60 ps
electrical     pass             13 of 13 items
sdc            pass
constrained    pass
exceptions     pass
lvs            fail             4 shorts at the router's last markers
drc            fail             3,489 V6 spacing markers in the grid's via stacks, 2 M8 spacing
antenna        n/a              the kit has no antenna rules
ir             fail             VDD 6.88% (48.2 mV), VSS 6.83%, against 3%, both at the south-east
                                delay-line macro
routing        fail             4 of 10 items; 31 spacing markers on M5 to M7 and 5 shorts
macros         pass             11 of 11 items
mutants        pass             2 of 2 items; survivors 6, 14, 27 and 98 as before
goals          pass             5 of 5 items
record         n/a              run with ``--record``: 18 figures written to ``runs/signoff.csv``
levels, faults n/a
=============  ===============  =====================================================================

The verdict was::

    SIGNOFF FAIL kainji_eq (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, clocks; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the figures ``setup_slack_ns=0.018753``, ``hold_slack_ns=-0.002378``,
``power_mw=81.969``, ``wire_length_um=3.8811e+05``, ``core_area_um2=25117``
and ``cell_area_um2=12250``. The whole run took 12 minutes.

Own checks
----------

On ``route.odb``: the shares check found 10,906 of 11,019 flops gated
(98.97%) and 813 of 83,386 cells SLVT (0.97%); the floorplan and chain check
passed every item; the scan shift simulation passed all 16 chains on the
routed netlist (1,478 cycles, Verilator). The clock check, on extracted
wires without derates, failed skew at every corner and passed insertion:

======  ==============================  =========  ==================
Corner  Insertion min / mean / max      Skew       Limit
======  ==============================  =========  ==================
SS      245.5 / 307.5 / 367.0 ps        121.6 ps   60 ps skew, 400 ps
TT      184.1 / 227.6 / 271.2 ps        87.1 ps    60 ps skew
FF      149.5 / 181.5 / 216.3 ps        66.8 ps    60 ps skew
======  ==============================  =========  ==================

Next
----

* DRC V6: give the grid's stacked connections a cut pitch that keeps V6
  cuts 45 nm apart, as the deck asks, and recheck M8 over the macros.
* The last router markers and the LVS shorts lie over the north
  delay-line macros, where signal wires cross the macro grid's via stacks
  on M5 and M6.
* Hold: the ECO stage's repair round, on the one scan-input path.
* Clock slew at the reset synchronizer: its flop hangs on a long leaf.
* Skew: the clock gates' own arrivals spread by about 90 ps.
* IR: the delay-line macros draw their stated power through the macro
  grid's few M4-to-M9 stacks; the drop peaks there.
