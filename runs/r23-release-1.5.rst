Run r23: release 1.5, release 1.4's netlist in a wider die
==========================================================

Release 1.4's netlist filled 53.2% of its core at floorplan, against the
target of 52% within one point. The outline had been fixed at RTL freeze
from release 1.2's netlist (51.8%), and the soft-value scale, synthesized
natively from release 1.4 on, and the mended present check added the rest.
The die-area goal is 26,600 um2, so the core could not grow by another
eight-row step (480 rows would give a 1.5:1 die of 26,901 um2). Its width
could grow, though, up to the floorplan check's aspect tolerance of 0.5%.

The change
----------

Commit f7995af widens the die from 197.64 to 198.612 um, so the core is
3,598 sites wide instead of 3,580, the widest whole number of sites within
the tolerance. The height, the macro positions, the pin regions and the
power grid are unchanged. Utilization at floorplan falls to 52.9%, and the
``floorplan_utilization`` row leaves ``signoff/pending``::

    floorplan: cells 11282.8 um2, macros 1825.8 um2, die 198.61 x 131.76 um, core 194.29 x 127.44 um, utilization 52.9%
    PASS  aspect             die 198.61 x 131.76 um, 1.5074:1, target 1.5:1
    PASS  die area           26169.1 um2, at most 26600
    PASS  utilization        52.9% of the core at floorplan, target 52%

The layout run
--------------

``make final THREADS=12`` ran in the working checkout at commit f7995af,
on run r22's build folder. The synthesis and scan stamps matched, so those
stages were not run again, and every stage from the floorplan on was. A
``.ci/run`` rehearsal of the same commit ran at the lowest priority beside
placement and the first two passes of the detailed route (1,647 s, passed).

=================  ==========  ==============  ============  ===========
Stage              Time (s)    WNS at SS (ps)  Hold FF (ps)  Cells
=================  ==========  ==============  ============  ===========
placement          820         -52.6           -14.3         77,668
setup repair       63          0.0             -14.3         77,670
clock tree         420         -0.1            +2.9          84,670
global route       510         -9.4            +10.4         85,237
detailed route     4,545       +2.7            +5.3          85,237
ECO stage          4,730       +5.2            +8.9          85,378
=================  ==========  ==============  ============  ===========

Timing here is the flow's own, as in run r22's table. Global route had no
overflow. Its worst paths were the ACS loop (``u_mlse.g_stage[0]`` to
``g_stage[1]``, -9.4 ps, with the capture flop's clock 53 ps earlier than
the launch) and the order check from ``u_pkt_decoder.data1`` into
``u_burst_ctrl.prev_last`` (-6.6 ps). Both were met once the wires were
extracted. The detailed route took eight passes (18,419 markers after the
first, 0 after the last).

The ECO stage found no register clock pin over 60 ps at SS, so it added no
slew buffer. The routed block read 104.9 ps of flop skew at SS, and 22 skew
buffers went on 12 leaves: four on the branch
``clknet_3_4_0_u_mlse.u_block.g_group[0].g_slice[3].gclk`` (earliest flop
262.9 ps against a floor of 309.8 ps), and one or two on 11 small leaves
of the same unit. It then found no setup miss, put in 118 hold delay cells
in three rounds (84, 27 and 7), 76 of them at flops of ``u_mlse.u_block``
slice 3, whose leaves the skew buffers had moved, changed 241 nets and routed the block again in seven
passes (18,319 markers after the first, 0 after the last, 4,347 s).

Sign-off
--------

``make gds views``, ``make views-release`` and ``make signoff THREADS=12
SIGNOFF_FLAGS=--record`` on the final database, in the same checkout,
ended with exit status 0. Sign-off's own checks took 1,452 s::

    SIGNOFF PASS kainji_eq: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check passed: scan shift of 16 chains of 691 (1,482 cycles), the
four-state run, gated flops 98.99%, SLVT 0.92%, flop skew, insertion and
macro lead at SS, TT and FF, and the floorplan, fill and decap check on the
routed database (88.5% of the fill in decaps). The views and record are in
commit 134a325.

==============================  ===================  ===================
Figure                          Run r22 (1.4)        Run r23 (1.5)
==============================  ===================  ===================
die                             197.64 x 131.76 um   198.612 x 131.76 um
utilization at floorplan        53.2% (fails)        52.9%
setup at SS (``func``)          +9.5 ps              +5.2 ps
hold at FF                      +8.4 ps              +8.9 ps
clock slew at TT                50.1 ps              45.6 ps
port skew at SS                 24.6 ps              16.9 ps
flop skew SS, TT, FF (own)      55.6, 41.9, 35.0 ps  45.8, 34.4, 28.1 ps
latest flop at SS (own)         334.6 ps             349.4 ps
macro lead at SS (own)          -4.6 to 33.1 ps      5.0 to 69.5 ps
IR drop, VDD and VSS            1.63%, 1.56%         1.47%, 1.44%
power                           82.9 mW              83.0 mW
cells                           85,313               85,378
==============================  ===================  ===================

The worst setup path at SS runs from ``u_pkt_decoder.data1[0]`` to
``u_burst_ctrl.prev_last[21]``, and the worst hold path at FF from
``u_mlse.u_hold`` into the scan input of
``u_mlse.u_block.g_group[0].g_slice[3].register[1][10]``, a flop behind
one skew buffer on ``clknet_leaf7252``. ``equiv`` passed in full; ``rtl``
notes 4 of 34,214 compare points resting on 20,000 random cycles. Mutants
28 of 30 and 19 of 20, coverage 100% of lines and branches, gate-level
runs 24 of 24.

What stays open
---------------

* The earliest macro clock leads the mean flop by 69.5 ps at SS, within
  the 70 ps window by 0.5 ps. In run r22 it was 33.1 ps. The macros' clock
  buffers were not changed, and the tree's mean moved later (325.3 ps
  against 304.9 ps in run r22).
* The tree stage still builds the early slice-3 branch of
  ``u_mlse.u_block``, and the ECO stage mends it after the route, with
  buffers sized by rule. This run needed 118 hold delay cells after them,
  against 45 in run r22.
* The comment over the skew buffers in ``flow/eco.tcl`` gives run r22's
  slack at the moved flops. This run's slack there before the buffers was
  not measured.
* CI of a clean clone of commit dba81ba passed in 1,536 s on an otherwise
  idle machine (synthesis 457 s, placement 811 s), over the 20-minute aim.
