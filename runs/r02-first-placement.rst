R02: first placement at 1.0 GHz
===============================

The flow ran from a clean clone of commit 355f1a6 under ``.ci/run``, with 8
threads: synthesis 421 s, floorplan 8 s, power grid 40 s, placement 350 s,
setup repair 33 s, 18 minutes for the whole CI target.

After placement, buffering and electrical repair, the worst setup path at SS
was -23.5 ps (TNS -82.6 ps), all inside the detector's ACS pipeline. One
round of ``repair_timing -setup`` brought it to +1.5 ps with 8 cells swapped
to SLVT and no change in cell count::

    wns_setup_SS 1.5
    tns_setup_SS 0.0
    wns_hold_FF -10.4
    cells 76236
    slvt 8

The named paths of the architecture, from ``reports/repair_timing.rpt``:

=================  ============  ==================================================================
Path               Slack (ps)    Worst start and end
=================  ============  ==================================================================
``adv`` to gates   +215.0        ``u_smp_input.adv_ctl`` to the clock gate of the live context
and macro enables
tap broadcast      +60.5         ``u_ffe.g_coeff[3].u_update.tap[1]`` (``h1``) to the detector's block
                                 assembly
trainer broadcast  +183.2        ``u_trainer.g_coeff[3].u_update.tap[2]`` to the trainer's error
ACS stages         +1.5          ``u_mlse.g_stage[4]`` to ``u_mlse.g_stage[5]``
=================  ============  ==================================================================

The worst path runs between ACS stages 4 and 5 through the compare of the
second step, about 950 ps of arrival against 970 ps required before repair.
Hold at FF is -10.4 ps with ideal clocks; it waits for the clock tree and
hold repair. ``signoff run --early`` on the repaired database passed lock,
sdc, constrained, exceptions and the tap rule in both modes.

The floorplan check then failed on the real design::

    FAIL  orientation  u_delay_line.g_rank\[1\].g_half\[0\].u_ram.u_macro R0: pins west, logic centre 86.5, 65.7 um
    FAIL  orientation  u_delay_line.g_rank\[1\].g_half\[1\].u_ram.u_macro R0: pins west, logic centre 85.2, 86.4 um

The floorplan placed the channel between the delay-line ranks at 30% of the
core width. Placement put the read capture and the FFE window, which both
ranks feed, just west of the middle, so the east rank, with its pins turned
west into the channel, had its logic behind it.

A first try turned both ranks' pins east. The east rank's logic then lay
just west of its centre (96.8 um against 100.8 um) and the check failed
again, so that change was dropped. Moving the channel to 45% of the width,
with the ranks facing each other as planned, passed every check (run r03).

R03 (same RTL, commit 926d197): setup repair gave WNS +4.0 ps, TNS 0, hold at
FF -10.9 ps with ideal clocks, 76,247 cells of which 4 SLVT. Named paths:
``adv`` to the gates +288.6 ps, tap broadcast +59.8 ps, trainer broadcast
+180.0 ps, ACS stages +6.5 ps. Nothing was routed, so overflow and DRC counts
are not available; the congestion report of the global route estimate was
not read yet.
