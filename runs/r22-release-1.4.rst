Run r22: release 1.4, a new layout with the present, order and derate mends
===========================================================================

Release 1.3 was release 1.2's routed database with the soft-value scale
added by a functional ECO. Three faults then needed RTL and constraint
changes: unused grants were judged present and overwrote the ONU's stored
taps, a far announcement made while a burst ran was rejected as out of
order, and the macros' setup and hold times carried no derate. Rather
than a second ECO on a database that had to be rebuilt through two
stages first (the build folders of earlier sessions were gone), this run
builds the whole block again from the mended RTL, with the soft-value
scale synthesized natively.

The changes
-----------

Commit c8a3048 applies the release 1.3 patches under ``eco/`` to the tree.
Commit 08e90a5 mends the three faults:

* Present check (``rtl/trainer.sv``, ``model/datapath.py``). A match was
  ``sgn(y_tr) = a``, with ``sgn(0) = +1``, so a quiet line matched every +1
  symbol of ``PATTERN``, a line with an offset every symbol of one value,
  and noise half of them. A match is now ``8 a[n] y_tr[n] > |h0|``, and a
  present burst needs two matches of each symbol value besides 12 of 16 in
  all. Regenerated under the new rule, every existing case kept its
  recorded words, so no burst changed its verdict. Counted in the model on
  release 1.2's cases, 672 present bursts with the default ``h0`` match all
  16 symbols and one matches 15, the burst with ``h0`` of 0x7F matches
  exactly 12 under both rules, and the absent ones match at most 1.
* Order check (``rtl/burst_ctrl.sv``, ``model/kainji_model.py``). The test
  ``(S - S_prev) mod 2^24 >= 2^23`` fired while the previous burst ran,
  because ``S - S_prev`` is then the lead plus the time since ``S_prev``.
  It is now made against the previous start's own lead, which lies above
  2^23 once that burst has started.
* Constraints. ``-cell_delay`` scales only the macros' delay arcs. Both
  mode files now also derate their check values, ``-late -cell_check 1.10``
  for setup and ``-early -cell_check 1.10`` for hold. In OpenSTA, with a
  flop driving ``wen_in`` of ``fakeregfile_128x64``, the setup time read
  50.0 ps before and 55.0 ps with the late line, and the hold time 50.0 and
  55.0 ps with the early line.

Commit 1f8e709 adds the bench cases and model checks. Against the RTL of
commit c8a3048 the extended ``absent`` run failed with 3,292 mismatches
and ``limits`` with 4, and ``tests/test_model.py`` passed 15 of 20 on the
old model. On the mended design all twelve runs pass, with coverage at
100% of lines and branches and mutants at 28 of 30 and 19 of 20.

The layout run
--------------

The build folder started empty, and ``make final THREADS=12`` ran in the
working checkout with the RTL, constraints and flow scripts of commit
08e90a5. Every stage's content stamp matches the committed files, and no
later commit changes a flow input except ``flow/eco.tcl`` (below). Two
``.ci/run`` rehearsals ran beside the detailed route at the lowest
priority.

=================  ==========  ==============  ============  ===========
Stage              Time (s)    WNS at SS (ps)  Hold FF (ps)  Cells
=================  ==========  ==============  ============  ===========
synthesis          394         n/a             n/a           76,910
placement          842         -72.6           -12.8         77,915
setup repair       92          +0.2            -12.8         77,918
clock tree         543         -4.7            +3.2          84,789
global route       472         -3.2            +11.2         85,253
detailed route     3,663       +5.1            +6.8          85,253
ECO stage          4,039       +4.1            +8.8          85,288
=================  ==========  ==============  ============  ===========

Timing in this table is the flow's own, on placement estimates up to the
tree, global-route parasitics at global route, and extracted wires from
the detailed route on. The detailed route took seven passes (18,692
markers after the first, 0 after the last) and the ECO stage's reroute
five (18,761 to 0), with 35 hold delay cells before it. At floorplan the
netlist fills 53.2% of the fixed core, against 51.8% for release 1.2's
(run r07), which fails the floorplan check's one point around 52%; the
item is listed in ``signoff/pending``.

First sign-off
--------------

``make gds views``, ``make views-release`` and ``make signoff THREADS=12
SIGNOFF_FLAGS=--record`` on that database gave **SIGNOFF FAIL** with 28
checks passed. ``equiv``, ``slack``, ``routing``, ``drc``, ``lvs``,
``ir`` and ``rebuilt`` passed, with setup +4.1 ps at SS, hold +8.8 ps at
FF, IR drop 1.63% and 82.8 mW. Only ``clocks`` failed::

    FAIL  clocks       8 of 10 items passed, 366 s
            fail slew/func/TT: 93.84 ps (at most 60), u_mlse.u_block.g_group[0].g_slice[3].register[1][3]$_DFF_P_/CLK; 5 of 11058 pins over

The five flops hang on ``clknet_3_7_0_u_mlse.u_block.g_group[0].g_slice[3].gclk``,
whose ``BUFx12`` driver the tree left at (116.5, 39.7) um, 99 um of wire
from the flops at (163, 88) um. No other register pin reads over 54 ps at
SS. The own clock check failed too: flop skew 82.3 ps at SS and 60.3 ps at
TT (limit 60), 48.0 ps at FF. The earliest flops are five on
``clknet_3_6_0`` of the same gated branch (252.1 ps at SS, 20 ps before
the next), then single-flop leaves at 272 ps; the latest are queue-slot
flops of ``u_burst_ctrl.u_queue.g_slot[0]`` at up to 334.4 ps. Every other
own check passed.

The clock ECO
-------------

Both clock misses were mended in the ECO stage, which reruns from the
saved ``route.odb`` (commits 0b1084e and 4fc883f), so the stages up to
the detailed route are those above.

* Clock slew. Every register clock pin over 60 ps at SS gets its leaf a
  ``BUFx12`` halfway between the driver and the pins. Only the five flops
  named above qualified (99.6 ps on that database); the SRAM macros' own
  clock nets, 78 to 110 ps at SS, are left out, as sign-off leaves them
  out of its limit. A first try without that filter buffered four macro
  clock nets as well, and was stopped before its route.
* Flop skew. With the derates in place at SS the flops spread over
  86.4 ps. Every leaf net with a flop earlier than the latest flop less
  58 ps gets ``BUFx12`` stages ahead of its flops, one for each 15 ps
  short: 14 buffers on 13 leaves, two of them on the five flops at 252 ps.
  Those flops had at least 160 ps of setup slack at their outputs and
  50 ps of hold slack at their inputs on the first database.

The stage then needed 45 hold delay cells (35 before), found no setup
miss, changed 116 nets and routed the block again in five passes (18,372
markers after the first, 0 after the last, 4,273 s). The flow read setup
+9.5 ps at SS and hold +8.4 ps at FF, with 85,313 cells. The whole stage
took 4,517 s.

Sign-off
--------

``make gds views``, ``make views-release`` and ``make signoff THREADS=12
SIGNOFF_FLAGS=--record`` on the new database, at commit 90319cb, ended
with exit status 0 after 1,126 s: **SIGNOFF PASS** with 29 checks passed
(``frozen``, ``antenna``, ``levels``, ``faults`` and ``record`` not
applicable), and every own check passed. The views and record are in
commit c7f1647.

==============================  ===================  ===================
Figure                          First database       Final database
==============================  ===================  ===================
setup at SS (``func``)          +4.1 ps              +9.5 ps
hold at FF                      +8.8 ps              +8.4 ps
clock slew at TT                93.8 ps (fail)       50.1 ps
port skew at SS                 23.9 ps              24.6 ps
flop skew SS, TT, FF (own)      82.3, 60.3, 48.0 ps  55.6, 41.9, 35.0 ps
latest flop at SS (own)         334.4 ps             334.6 ps
IR drop (worst rail)            1.63%                1.63%
power                           82.8 mW              82.9 mW
cells                           85,288               85,313
==============================  ===================  ===================

The final figures: setup +9.5 ps at SS on the ACS loop
(``u_mlse.g_stage[1]`` to ``g_stage[2]``), hold +8.4 ps at FF into
``u_mlse.u_block.g_group[0].g_slice[3].register[1][57]``, one of the flops
behind two of the new clock buffers. ``equiv`` passed in full; ``rtl``
notes 4 of 34,214 compare points resting on 20,000 random cycles. Mutants
28 of 30 and 19 of 20, coverage 100% of lines and branches, gate-level
runs 24 of 24. The own checks: scan shift of 16 chains of 691 (1,482
cycles), the four-state run, gated flops 98.99%, SLVT 0.87%, flop skew
55.6, 41.9 and 35.0 ps, insertion 334.6, 248.5 and 199.4 ps and macro
lead -4.6 to 33.1 ps at SS, TT and FF, and the fill and decap check (88.4%
of the fill in decaps).

What stays open
---------------

* Utilization at floorplan, 53.2% against 52% within one point, with its
  row in ``signoff/pending``. The outline was kept.
* CI took 1,322 s (commit 79e5711) and 1,414 s (commit 90319cb) at the
  lowest priority beside this run, and 1,365 s for a clean clone of commit
  cec8edc on an idle machine, over the 20-minute aim.
* The 16 noisy grants of the ``absent`` case reach at most 11 sign matches
  under the old rule at their seed, so on noise only the 160-grant model
  check separates the two rules.
* The skew buffers were sized by a rule of one ``BUFx12`` for each 15 ps
  short, not by timing each insertion; the check above measured the result.
* The clock tree itself still builds the early branch of
  ``u_mlse.u_block`` slice 3 and the far leaf, which the ECO stage mends
  after the route. The tree stage was not changed.
