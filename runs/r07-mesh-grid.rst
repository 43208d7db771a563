R07: register pairing, M8 mesh, reset synchronizer
==================================================

Run r06 left seven classes of misses. This run changed synthesis, the
power grid and two flow stages, and went from synthesis to a routed
database and a full ``make signoff`` (commit d46bf9a plus the flow changes
committed with this record, 8 threads to global route, 14 in detailed
route, ``-j 10`` in sign-off).

Causes and fixes
----------------

*Register pairing.* The delay pipes' unpacked arrays reached synthesis as
memories. ``synth`` dropped their constant lanes and then mapped them to
flops, numbering the bits of the reshaped word, so that flop
``u_ffe.u_writeback.g_group[0].g_slice[1].register[1][0]`` held RTL bit 4.
The rtl check paired by name and found 157 registers and 32 tap-store
inputs different. The FSM pass also recoded the packet decoder to one-hot
under the binary names. ``memory_map`` now runs before ``synth``, and
``synth -nofsm`` keeps the 3-bit state. The 162 RTL registers that have no
partner are dead in the RTL (low readout and partial-sum bits, unread
candidate bits) and are no longer reported.

*DRC V6.* pdngen's default stacks put V6 cuts 34 nm apart, against the
deck's 45 nm. Every stacked connection now has ``-cut_pitch 0.1``, which
also keeps V8 at 57 nm.

*IR drop and the north macros.* Before committing to a grid, two variants
were put on the routed database of r06 in place of its grid (signal wires
unchanged) and judged by ``signoff run --only power,ir``:

============================================  =============  ==========  =========
Grid                                          Macro node     Worst cell  Average
============================================  =============  ==========  =========
r06: M8 0.08 um between rails, M4-M9 stacks   6.88%          4.7%        2.2%
M5 straps and M8 over the macros              6.36%          4.1%        1.7%
M7 taps, M8 and M9 meshes of 0.48 um (used)   5.12%          2.98%       1.2%
============================================  =============  ==========  =========

The drop near each of the twelve connection points was about 10 mV
whatever the distance, so the thin M8 (15% of the area per net) was the
bottleneck. The rails now climb to thin M7 taps, and M8 becomes a mesh like
M9. Over the macros, three M5 straps per net join the M4 pins and climb to
an M8 mesh, in place of a stack from every pin to every M9 strap, which
had left the router's last markers over the north macros. DRC could not be
judged on these test databases, whose new stacks overlap the old wires.

*Clock slew at the reset synchronizer.* Its two flops stood beside
``rst_n`` on the south edge, 100 um from the rest of their clock branch.
Placement now moves them to the median place of the other registers that
the clock port drives directly.

*Hold.* The scan-input path that missed by 2.4 ps had lost 7.4 ps between
the global-route estimate and extraction. The hold margin of the repair at
global route went from 5 to 12 ps.

Flow
----

Synthesis gave 75,981 cells and 11,012 flops (76,416 and 11,019 before).
The core is 193.70 x 129.60 um at 51.8%. Global route had no overflow, with
-5.1 ps of setup at SS and +11.0 ps of hold at FF on its estimate. The
router, stopped after five passes as in r06, went from 18,503 markers to
2,085, 1,150, 17 and 1 (M3 spacing between a rail stack and a signal, at
19.43, 91.80 um), in 59 minutes and 31.5 GB. The ECO stage found no setup
or hold violation.

Sign-off
--------

``make signoff`` first stopped at the GDS stream: the stream check counted
the DEF's vias only after a closing parenthesis, and the router now writes
stacks of vias at one point (``( x y ) VIA12 VIA23``). With the parser
fixed, the GDS matched the DEF via for via, and the run gave::

    SIGNOFF FAIL kainji_eq (not signed off): 24 passed; failed: routing, drc, lvs, clocks; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults

================  ============================================================
Check             Result
================  ============================================================
rtl               pass, 7 of 7 items; 3 of 34,076 points on random cycles
slack             pass, 36 of 36; setup +13.8 ps (SS), hold +3.3 ps (FF)
clocks            fail: port skew at SS 51.0 ps against 50
                  (``u_ffe.g_lane[9].u_lane.partial_sum[12]``); clock slew
                  45.7 ps, passes
ir                VDD 4.59%, VSS 4.67% at the south-east delay-line macro
drc               V6 and M8.S.5 gone; 18,535 markers of other classes
routing, lvs      thousands of Min_Area and corner-spacing markers, 17 M2
                  wires of the database missing from the GDS
power             82.0 mW
================  ============================================================

The routing, DRC and LVS failures came from the ECO stage, not the route:
it extracted parasitics before writing ``final.odb``, and
``extract_parasitics`` drops the router's patches from the database in
memory. The stage now copies ``route.odb`` when it changes nothing.

The own checks: 10,906 of 11,012 flops gated (99.04%), 766 of 83,592 cells
SLVT (0.92%), scan shift passes on 16 chains of 688 and 689 flops, the
four-state run passes, and insertion passes (348.2 ps at SS). Skew fails at
every corner (116.6, 80.5 and 63.5 ps at SS, TT and FF, against 60). The
floorplan check failed its supply-layer item, which listed only M1, M2, M8
and M9. It now allows M5 and M7 as well.

Not checked
-----------

The DRC of the new grid on a clean route, and the routing, DRC and LVS of
this route, were not judged here. Run r08 does both.
