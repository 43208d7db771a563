R01: first synthesis and the choice of FFE_TAPS
===============================================

The first synthesis of the whole block (``flow/synth.tcl``: flat, ``-noabc``
generic synthesis with Booth multipliers and Kogge-Stone adders, flops mapped
to DFFHQN, ABC at a 1,000 ps target on the LVT SS libraries) was run on the RTL
of commit 2c77b64 for ``FFE_TAPS`` 4 and 3, with the detector revision that
was then in progress.

========  =======  ======  ===========  ==========
FFE_TAPS  cells    flops   clock gates  Yosys time
========  =======  ======  ===========  ==========
4         76,137   11,313  216          60 s
3         71,008   11,100  216          53 s
========  =======  ======  ===========  ==========

Each FFE tap costs about 5,100 cells (16 products and its tap update), so
``FFE_TAPS = 5`` would give about 81,000. All three lie above the 50,000-cell
target, and 3 comes nearest, so ``FFE_TAPS`` is 3 from commit 2c77b64's
successor on. The model's check that trained taps agree across start lanes
and the payload error rate (0 errors in the workload) hold at 3.

The size is above the plan's estimate of about 45,000 cells because the
detector alone is about 42,600 cells (7,076 flops) against the plan's 13,000.
Each of its 32 ACS steps per clock needs eight branch metrics, about 15,000
cells in all, and the compare and select logic another 18,000. The four-way
precomputed second step costs about 4,400 cells and gains about 50 ps; it is
kept because without it the stage had about 20 ps of margin before placement.
The size target is therefore open (see the README).
