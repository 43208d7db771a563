Runs
====

Each row is one run of the flow that decided something. Timing is from
OpenSTA in the flow at SS (setup) and FF (hold), 30 ps setup and 8 ps hold
uncertainty and 5% OCV, with ideal clocks before the tree and propagated
clocks after it. Placement and tree rows use placement estimates, global
route rows global-route parasitics.

=====  =======  ==============  ========  ========  ========  ========  =====  ==========  ======================
Run    Commit   Stage reached   WNS (ps)  TNS (ps)  Hold FF   Overflow  DRC    Cells       Notes
=====  =======  ==============  ========  ========  ========  ========  =====  ==========  ======================
r01    2c77b64  synthesis       n/a       n/a       n/a       n/a       n/a    76,137      ``FFE_TAPS = 4``
r01    2c77b64  synthesis       n/a       n/a       n/a       n/a       n/a    71,008      ``FFE_TAPS = 3``
r02    355f1a6  placement       -23.5     -82.6     -10.4     n/a       n/a    76,236      before setup repair
r02    355f1a6  setup repair    +1.5      0.0       -10.4     n/a       n/a    76,236      8 SLVT cells
r03    926d197  setup repair    +4.0      0.0       -10.9     n/a       n/a    76,247      channel at 45%, 4 SLVT
r04    66f12cb  setup repair    -37.9     -19,755   -6.7      n/a       n/a    77,255      scan_en timed at 1 GHz
r04    66f12cb  setup repair    +2.2      0.0       -6.7      n/a       n/a    77,028      scan, 57 SLVT
r04    c31d33f  clock tree      -13.7     -43.1     -22.3     n/a       n/a    83,395      tree b', 1,630 hold cells
r04    5afb172  clock tree      -1.3      -3.1      -2.1      n/a       n/a    83,267      tree d, 162 hold cells
r04    5afb172  global route    -2.4      -4.2      +5.0      0         n/a    83,386      tree d, 813 SLVT
r05    5afb172  detailed route  n/a       n/a       n/a       0         10-37  83,386      stopped in pass 48
r06    ce658cc  detailed route  +18.8     0         -2.4      0         37     83,386      sign-off, extracted
r07    60cf4a9  global route    -5.1      -11.8     +11.0     0         n/a    83,592      mesh grid, new synthesis
r07    60cf4a9  detailed route  +13.8     0         +3.3      0         1      83,592      sign-off, five passes
r08    389de35  detailed route  +13.8     0         +3.3      0         0      83,592      sign-off, seven passes
r09    4b11371  global route    -34.3     -325.3    +1.0      0         n/a    83,650      new outline and grid
r09    4b11371  ECO reroute     +1.7      0         +4.8      0         519    n/a         flow extraction
r10    90997eb  global route    -0.4      -1.0      +10.8     0         n/a    83,628      split-cut macro stacks
r10    90997eb  detailed route  +12.1     0         +0.4      0         20     83,628      sign-off, clean clone
r11    86d22e1  global route    -3.7      -11.9     +11.2     0         n/a    n/a         kit vias, straddling M9
r11    86d22e1  detailed route  +9.9      0         +1.4      0         0      83,965      sign-off without ECO
r12    6eed162  global route    -3.7      -18.4     +11.2     0         n/a    83,999      leaf binning, side halo
r12    6eed162  detailed route  +12.3     0         +1.0      0         0      83,999      sign-off without ECO
r13    29659fe  detailed route  +12.3     0         -0.7      0         0      83,999      flow extraction
r13    29659fe  ECO reroute     +12.5     0         +0.6      0         0      84,004      sign-off, SIGNOFF PASS
r14    7aef93a  detailed route  +12.3     0         +1.0      0         0      83,999      r13's, SPEF per corner
r14    7aef93a  ECO reroute     +10.3     0         +7.2      0         0      84,026      sign-off, SIGNOFF PASS
r15    cadcad8  ECO reroute     +10.3     0         +7.2      0         0      84,026      empty folder, SIGNOFF PASS
r16    6ef02ab  ECO reroute     +10.3     0         +7.2      0         0      84,026      empty folder, SIGNOFF PASS
r16    a85d78b  ECO placement   -99.8     n/a       n/a       n/a       n/a    84,617      1.3 attempt 1, see notes
r16    810236f  ECO placement   -81.3     n/a       n/a       n/a       n/a    84,876      1.3 attempt 2, see notes
r17    f85c27f  ECO placement   +8.8      0         +3.4      n/a       n/a    84,744      1.3 scaled a stage later
r17    a606a09  ECO reroute     -6.6      -8.4      +5.2      0         0      84,744      flow extraction
r17    a606a09  ECO SLVT fix    +3.0      0         +5.2      0         0      84,744      flow extraction, 54 swaps
r17    e6d71a8  ECO placement   +9.8      0         +5.1      n/a       n/a    84,723      flops by clock leaf
r17    e6d71a8  ECO SLVT fix    +4.2      0         +7.0      0         0      84,723      flow extraction, 56 swaps
r17    63387ac  ECO SLVT fix    +4.2      0         +7.0      0         0      84,723      sign-off, 3 checks fail
r18    c4de122  ECO held route  -4.1      -4.1      +7.1      0         0      84,723      flow extraction, route C
r18    c4de122  ECO SLVT fix    +8.2      0         +7.1      0         286    84,723      sign-off, corner spacing
r19    364f052  ECO held route  -2.2      -2.2      +7.1      0         0      84,723      flow extraction, 13 rounds
r19    4801c55  ECO SLVT fix    +7.5      0         +7.1      0         0      84,723      sign-off, 22 swaps
r20    ba93470  ECO reroute     +10.3     0         +7.2      0         0      84,026      empty folder, SIGNOFF PASS
r20    ba93470  ECO SLVT fix    +7.5      0         +7.1      0         0      84,723      empty folder, SIGNOFF OPEN
r21    beca334  ECO SLVT fix    +7.5      0         +7.1      0         0      84,723      flow extraction, r20's DEF
r21    18ec8d2  ECO SLVT fix    +7.5      0         +7.1      0         0      84,723      sign-off, SIGNOFF OPEN
r22    08e90a5  global route    -3.2      -11.0     +11.2     0         n/a    85,253      release 1.4, new layout
r22    08e90a5  ECO reroute     +4.1      0         +8.8      0         0      85,288      sign-off, clock slew fails
r22    4fc883f  ECO reroute     +9.5      0         +8.4      0         0      85,313      sign-off, SIGNOFF PASS
r23    f7995af  global route    -9.4      -33.2     +10.4     0         n/a    85,237      release 1.5, wider die
r23    f7995af  detailed route  +2.7      0         +5.3      0         0      85,237      flow extraction
r23    f7995af  ECO reroute     +5.2      0         +8.9      0         0      85,378      sign-off, SIGNOFF PASS
r24    18eaa40  global route    -5.0      -8.3      +11.7     0         n/a    84,976      release 1.6, pin spacing
r24    18eaa40  detailed route  +7.1      0         +5.9      0         0      84,976      flow extraction
r24    18eaa40  ECO reroute     +9.3      0         +7.1      0         0      85,028      sign-off, SIGNOFF PASS
=====  =======  ==============  ========  ========  ========  ========  =====  ==========  ======================

Core area at floorplan: 187.76 x 125.28 um, 51.9% utilization (r02); with scan flops 193.81 x 129.60 um, 51.8% (r04); from the new synthesis 193.70 x 129.60 um, 51.8% (r07); release 1.4's netlist 193.32 x 127.44 um, 53.2% (r22), and 194.29 x 127.44 um, 52.9% (r23 and r24).

From run r06 on, timing in this table is sign-off's, on extracted parasitics
at every corner, and the DRC column is the router's marker count, except
where the notes name the flow's extraction. Run r13's ECO row was signed
off with its views released in commit 7cca78b (``runs/r13-eco-reroute.rst``). Run r14 ran the ECO stage on a copy of r13's build folder, and its ECO
row was signed off with its views released in commit c1cec84 (the
sign-off before the release read r13's views from the copied folder) (``runs/r14-eco-hold-decap.rst``). Before r14 the flow read the
SPEF once with two corners loaded, which read hold at FF about 1.8 ps
worse than sign-off. Run r15 built commit e5f731e from an empty build
folder and signed it off at commit cadcad8, which only makes ``make
signoff`` build the views first (``runs/r15-clean-rebuild.rst``).

Run r16 rebuilt release 1.2 from an empty build folder and signed it off
again, and took the soft-scale change of release 1.3 through the ECO stage
to placement twice (``runs/r16-soft-scale-eco.rst``). Its two ECO
placement rows are the flow's worst setup over the 66 changed endpoints
at SS, with the released nets on their extracted SPEF and the new nets
without wires. Attempt 1 ran the scripts of a85d78b with the clock-walk
fix of 810236f.

Run r17 took release 1.3 through the ECO stage on run r16's build folder
(``runs/r17-soft-scale-routed.rst``). Its placement row is the whole
block at SS and FF, with released nets on their SPEF and new or changed
nets estimated. Its reroute rows are the flow's own extraction of the
routed ECO database before and after the SLVT swaps of ``eco/fix.tcl``.

Run r18 routed release 1.3's ECO with the unchanged wiring held as special
wiring in a scratch database (``runs/r18-held-route.rst``), on r17's
placement. Its first row is the flow's extraction of route C before the
SLVT swaps; its second is sign-off's, where the DRC column counts the
routing check's 286 corner-spacing markers (the router itself ended with
0). The r17 row at 63387ac is sign-off of r17's second database, run at
the start of r18.

Run r19 routed the same placement again with a corner-spacing check after
each round, rounds that route only the nets the previous round named, and
line-end keep-outs for held wires on M3 and M4 (``runs/r19-corner-spacing.rst``).
Its first row is the flow's extraction of the routed database (scripts of
5201ee2 to 364f052, as the record says); its second is sign-off's, with no
routing marker and no DRC error.

Run r20 built release 1.3 from a clean clone of commit ba93470 with an
empty build folder (``runs/r20-release-1.3.rst``). Its first row is
release 1.2's configuration, its second the ECO's, both sign-off's; the
held route repeated run r19's 13 rounds.

Run r21 ran the ECO stage of commit beca334, which sweeps dead gates and
makes its swaps in a fixed order, from run r20's build folder
(``runs/r21-repeatable-eco.rst``). Its first row is the flow's extraction
after the SLVT fix: two runs of the edit gave byte-equal databases, and
the final DEF equals run r20's byte for byte. Its second is sign-off's on
that database at commit 18ec8d2, with the same two open items as run r20.

Run r22 built release 1.4 (the soft-value scale in the RTL, the mended
present and order checks, the macros' check derate) from an empty build
folder (``runs/r22-release-1.4.rst``). Its first row is the flow's own
timing at global route; the second and third are sign-off's on the first
and the final database. The final ECO stage, of commit 4fc883f, reran from
the saved routed database with buffers on one slow and 13 early clock
leaves.

Run r23 built release 1.5, release 1.4's netlist in a die 0.972 um wider,
from the floorplan on (``runs/r23-release-1.5.rst``). Its first row is the
flow's own timing at global route, its second the flow's extraction of the
routed database before the ECO stage, and its third sign-off's on the
final database.

Run r24 built release 1.6, release 1.5's netlist and die with every two
pins on one layer at least 0.24 um apart, from the floorplan on
(``runs/r24-release-1.6.rst``). Its rows are read as run r23's.
