Runs
====

Each row is one run of the flow that decided something. Timing is from
OpenSTA in the flow at SS (setup) and FF (hold) with ideal clocks, 30 ps setup
and 8 ps hold uncertainty and 5% OCV; no run has reached routing, so overflow
and DRC counts are not available yet.

=====  =======  ==============  ========  ========  ========  ========  =====  ==========  ======================
Run    Commit   Stage reached   WNS (ps)  TNS (ps)  Hold FF   Overflow  DRC    Cells       Notes
=====  =======  ==============  ========  ========  ========  ========  =====  ==========  ======================
r01    2c77b64  synthesis       n/a       n/a       n/a       n/a       n/a    76,137      ``FFE_TAPS = 4``
r01    2c77b64  synthesis       n/a       n/a       n/a       n/a       n/a    71,008      ``FFE_TAPS = 3``
r02    355f1a6  placement       -23.5     -82.6     -10.4     n/a       n/a    76,236      before setup repair
r02    355f1a6  setup repair    +1.5      0.0       -10.4     n/a       n/a    76,236      8 SLVT cells
r03    926d197  setup repair    +4.0      0.0       -10.9     n/a       n/a    76,247      channel at 45%, 4 SLVT
=====  =======  ==============  ========  ========  ========  ========  =====  ==========  ======================

Core area at floorplan: 187.76 x 125.28 um, 51.9% utilization (r02).
