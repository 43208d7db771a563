Run r16: release 1.2 from an empty build folder, and the soft-scale ECO to placement
=====================================================================================

The build folder was empty at the start, so release 1.2 was built again
with ``make final THREADS=12`` from the committed flow (unchanged since run
r15) and signed off with ``make signoff THREADS=6 SIGNOFF_FLAGS=--record``.
The soft-scale change of release 1.3 then ran through the ECO stage as far
as placement, twice. Neither placement met setup at the soft registers, so
the stage was stopped before routing and release 1.3 is not built.

Release 1.2 rebuilt
-------------------

Stage times (12 threads): synthesis 751 s (beside the ECO's own
synthesis), placement 694 s, repair 71 s, clock tree 370 s, global route
432 s, detailed route 3,967 s (30.5 GB, beside a ``.ci/run`` rehearsal at
the lowest priority), ECO stage 3,320 s, GDS 16 s, views about 200 s. The
router went through 10,863, 1,121, 727, 12, 11, 11 and 0 markers in the
route stage and 10,843, 1,119, 604, 15, 2, 2 and 0 in the ECO stage, whose
hold repair placed 27 delay cells as in r14.

Sign-off gave **SIGNOFF PASS** (29 checks; ``frozen``, ``antenna``,
``levels``, ``faults`` and ``record`` do not apply), with ``rebuilt``
passing against release 1.2's committed views. The recorded
``runs/signoff.csv`` is unchanged, so every recorded figure equals r14's:
setup +10.3 ps at SS, hold +7.2 ps at FF, IR drop 1.47%, 84,026 cells.
Every own check passed (scan shift of 16 chains, four-state run, shares,
clocks at every corner, floorplan, fill and decap). The databases were not
compared byte for byte with r14's, since no copy of them was at hand.

The ECO's inputs
----------------

The patched copy (``make eco-src``) passed the ECO configuration's
``lock``, ``design``, ``bench`` (15 items) and ``coverage`` (4 items), and
its mutants reached 90% and 95% with the four survivors of release 1.2
(``tb/README.rst`` in the patched copy). The patched RTL was synthesized
with the frozen script in 573 s.

``eco/cones.py`` compared the released ``final.v`` with the patched
netlist in 192 s: 68 compare points differ (64 soft-register inputs of
stages 4 to 12, the two new code flops and two response bits), and walking
back from them it cut at 438 nets proved equal by Yosys, leaving 878 new
gates and 2 flops. The stage's goals were set from that count before it
ran: at most 950 cells added, 600 removed and 1,600 nets rerouted.

Attempt 1: one saturation behind the code select
------------------------------------------------

``make eco-place THREADS=8`` added the 878 gates, swept 289 dead cells,
and put each code flop into a chain of 688 (chain 8 after position 521,
chain 9 after position 107). Slack at the changed endpoints, at SS, with
the released nets on their extracted SPEF:

=================================  ===========  =====================  ==================
Endpoint (soft register input)     Release 1.2  ECO, new nets unwired  ECO, all estimated
=================================  ===========  =====================  ==================
``g_stage[11]...register[1][56]``  +60.2        -99.8                  -521.7
worst of the 66 changed endpoints  +35.2        -99.8                  -521.7
=================================  ===========  =====================  ==================

The path reaches the last gap inverter of stage 11 (``_116424_``) and then
passes eight new gates (XNOR2, AO22, AOI221, OR5, OR2, NOR2, AOI21, NAND2)
to the register. The estimated column was far worse still, because the cell
targets averaged in the code nets, which reach every detector stage, and
pulled each lane's soft logic to the middle of the detector: the gap nets
of stage 11 then drove 15 fF.

Two changes followed. The patch now saturates and rounds each shift on
its own and lets the code select last (``eco/rtl.patch``), since the gap
is the stage's latest signal and the code is static. The placement leaves
nets that carry only the code out of the cell targets, places the code
flops by their write side, and buffers the new nets afterwards.

Attempt 2: saturation per shift, code select last
-------------------------------------------------

The new patch passed the ECO bench again (15 items). Synthesis took 505 s,
and the cones cut at 516 proved nets with 949 new gates and 2 flops. Since
that exceeds the first goals, the goals were set again from this count
before the stage ran on it: at most 1,000 cells added, 600 removed and
1,800 nets rerouted (reasoning in ``signoff/kainji_eq_eco.toml``).

The stage swept 140 dead cells, found 36 nets that carry only the code,
put the code flops after position 288 of chain 9 and 414 of chain 8 next
to the register file, and buffered the new nets with 39 cells. Against the
release it added 1,919 instances and removed 1,384 (fill included), and
1,605 nets changed.

==============================================  ===========  =====================  ==================
Reading at SS                                   Release 1.2  ECO, new nets unwired  ECO, all estimated
==============================================  ===========  =====================  ==================
worst of the 66 changed endpoints               +35.2        -81.3                  -146.5
``g_stage[7]...register[1][52]``                +40.7        -81.3                  not read
``g_stage[6]...register[1][50]``                +39.9        -74.0                  -146.5
worst hold, new flops and scan inputs included  +43.5        +6.3                   +12.0
==============================================  ===========  =====================  ==================

The release column holds the changed endpoints only. The worst hold after
the edit is at the scan input of the flop that follows a new flop
(``u_pkt_decoder.u_regs.step_track_ch[2]``), which no repair has yet
looked at.

The worst estimated path leaves ``_116509_`` (AO32, the gap of stage 6)
at 1,126 ps and passes AND4, AND2, AND2, AND3, NOR2, AND2, AO221 and OAI21
(274 ps) to the register. ABC maps each shift's rounding and saturation as
AND chains after the gap, which arrives last. A probe on the placed
database let ``repair_timing`` resize, swap and buffer the new cells only
(every released cell and net dont_touch): 298 cells went to SLVT, 19 were
sized up and 11 buffers went in, and the worst changed endpoint moved from
-146.5 to -92.2 ps on estimates.

The picture shows the placed cells of attempt 2 (``eco/plot_eco.py`` on
``eco_placed.odb`` against release 1.2's ``final.odb``):

.. image:: ../doc/img/eco_placed.svg

Conclusion
----------

The soft magnitude of a new lane is formed from the gap in the same clock
as the add-compare-select step, so every gate that the code adds lands on
the stage's latest paths. Release 1.2 had 35 ps there, and two structures
of the function and a repair of the new cells left 81 ps (new nets without
wires) to 92 ps (estimated, after repair) missing. The stage was not routed,
since routing would not recover that. The change needs the magnitude out of
that clock: for example the stage register keeps the gap of the lane just
formed (nine bits in place of four), and the next stage converts it with
the code, off the loop. That moves the lane timing of the specification by
one advancing cycle and adds about 80 flops (five to each chain), so the
specification, model, cases and ECO goals change with it.

Not done in this run: detailed route, extraction, the ECO configuration's
full sign-off, the 1.3 views and the routed picture.

CI
--

``.ci/run`` with an empty HOME on clean clones, with the ECO's lock,
design, bench, coverage and mutants added to ``make test`` at ``-j4``:

=======  =======  ===================================  =======  ====================
Commit   Threads  Machine                              Total    Synthesis, placement
=======  =======  ===================================  =======  ====================
83a7993  8        beside the 12-thread detailed route  2,705 s  1,211 s, not read
810236f  8        otherwise idle                       1,579 s  664 s, 693 s
8b9fc19  12       otherwise idle                       1,498 s  658 s, 614 s
c4f1ae0  12       otherwise idle                       1,277 s  557 s, 516 s
=======  =======  ===================================  =======  ====================

All four passed. The flow branch binds. Its synthesis and placement
times vary from run to run on the same inputs (557 to 664 s and 516 to
614 s at 12 threads), so CI lands between about 21 and 25 minutes, over
its 20-minute aim.
