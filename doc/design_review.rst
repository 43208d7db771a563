Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it, and again later from the requirements and
the plan alone. Each row gives the failing case, its severity, the fix (or
the reason for none) and the test or run that covers it. Bench runs are named
by their ``+test=`` value; their cases are in ``tests/cases/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Delay-line read data captured one clock after the read but consumed
       one advancing cycle later: with valid 1, 1, 0, 1 one word is lost and
       the next taken twice, so a delimiter or last word can vanish.
     - serious
     - In the cycle after a read the next stage takes the macro output;
       otherwise a hold register that was loaded when the data was not
       consumed.
     - ``gaps``, ``workload`` (word-by-word comparison with the model)
   * - R2
     - Registers behind an ``adv`` clock gate saw a synchronous reset only on
       an advancing edge, so a reset with ``smp_valid`` low left burst flags
       and the writeback trigger at power-up values.
     - serious
     - Every clock gate also enables on the synchronized reset; the minimum
       reset length is 4 clock cycles.
     - ``reset_idle``, ``reset_traffic``, ``reset_repeat``; four-state
       simulation after reset
   * - R3
     - A recall, a MAC tap-store read in the next clock and a stall: a shared
       capture register handed the MAC's word to the trainer.
     - serious
     - The recall has its own holding register, loaded in the clock after its
       read; the trainer loads only from it.
     - ``collisions``
   * - R4
     - Bursts are placed to the symbol but start and lengths were in words,
       so a burst at lane 5 trained against a reference five symbols off.
     - serious
     - Start is a word and a 4-bit lane; the reference is rotated by the
       lane, the lane travels in the tags, tracking and flags are masked per
       lane, and taps load at the word holding the first payload symbol.
     - ``lanes``
   * - R5
     - Three ACS steps per stage need about 1,040 ps against about 800 ps.
     - serious
     - Two steps per stage, 16 ACS stages; latency 281.
     - placed timing at SS, runs r02 and r03 (ACS stages +6.5 ps)
   * - R6
     - Carrying precomputed branch metrics through the ACS pipeline costs
       about 12,000 flops.
     - serious
     - Each symbol's 8-bit FFE output travels down the pipeline and each
       stage computes its metrics in the stage before.
     - flop and cell counts of the first synthesis, run r01
   * - R7
     - A writeback after the adaptation pipeline drains misses the 24-cycle
       guard.
     - serious
     - The writeback takes the broadcast taps when the last payload word is
       in the FFE window and writes at the next free port clock; later
       updates of that burst are dropped.
     - ``return``, ``FIGURE recall_advances`` in every run
   * - R8
     - The cell limit of 100,000 lets a 150,000-cell netlist pass.
     - serious
     - No change: the limit is a ceiling; the size target is met by
       ``FFE_TAPS`` and reported from placement.
     - placed-cell count in the README table (76,247, run r03)
   * - R9
     - With no supply points, IR drop is computed from every M9 strap and
       reads under 1%.
     - serious
     - The configuration gives power sources at the SoC's connection
       points, one per rail on a 40 um grid of the M9 straps.
     - sign-off ``ir`` with those sources; not run yet, since the block is
       not routed
   * - R10
     - Latency goals read only the workload run.
     - minor
     - Goals on the largest latency and on zero spread within and across
       runs.
     - locked goals
   * - R11
     - The ``set_max_delay`` on ``rst_n`` had no bound.
     - minor
     - 1.0 ns, with ``rst_n`` listed as a reset crossing.
     - sign-off ``sdc`` and ``crossings``
   * - R12
     - A 16-bit start time wraps after 84 us.
     - minor
     - 24-bit time base; leads below 16 or above 2^23 are rejected.
     - ``limits``
   * - R13
     - The delimiter block warms up on a word equalized with the previous
       ONU's taps.
     - minor
     - The delimiter block's preamble steps are forced to the known
       preamble symbols.
     - ``lanes``
   * - R14
     - The same ONU returning before its writeback is recalled stale.
     - minor
     - Specified: a recall returns the word as stored in its clock, and the
       later writeback wins.
     - ``return``
   * - R15
     - A zero metric difference gave soft value 0, the sign of a +1.
     - minor
     - A -1 decision has magnitude at least 1.
     - model self-check, every run
   * - R16
     - The adaptation delay was shorter than the path it describes.
     - minor
     - Derived from the final pipeline: 27 advancing cycles in tracking,
       8 in training.
     - specification and model

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After more than 2^23 advancing cycles without bursts (10.8 ms), the
       modulo comparison with the previous burst's end reads a valid new
       announcement as out of order, and every burst is lost until the
       difference wraps.
     - serious
     - The previous end is kept with a valid bit, cleared at reset and when
       the end is reached; order and overlap are checked only while it is
       set.
     - unit bench of the burst controller over 9.33 million idle advancing
       cycles; model self-check
   * - S2
     - Four fixed trainer lanes see the same four preamble positions in
       every word, so with some patterns and start lanes only the sum of
       the taps is trained.
     - serious
     - The trainer's lane group rotates through 0-3, 4-7, 8-11 and 12-15
       on successive words, and the default pattern gives a full-rank
       system over its 16 positions.
     - model self-check (trained taps equal at two start lanes), ``lanes``
   * - S3
     - An announced burst that never arrives trains on noise, tracks the
       main tap to its limit and writes it back over the ONU's good taps.
     - serious
     - The trainer counts the outputs late in the preamble that lie on
       the reference symbol's side by more than an eighth of ``|h0|``.
       With 12 of 16, two of each symbol value among them, the delimiter
       word's tag carries a present bit, and an absent burst is neither
       tracked nor written back. A quiet, offset or noisy line is absent.
     - ``absent``
   * - S4
     - The MAC had no exact way to know the time base: samples sent while
       the synchronizer releases reset put it up to three words ahead.
     - serious
     - The time base is the number of ``dec_valid`` pulses since reset;
       ``dec_valid`` is low in reset.
     - ``reset_traffic``

Closure review
--------------

The first fully routed run (r08) was reviewed against the requirements and
the specification. Rows R17 to R21 are its findings. The figures before the
fix are r08's sign-off and own-check readings.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - The drop analysis fed each rail at twelve single points, one strap
       each, which is no connection the SoC can make. Even so the
       south-east delay-line macro read 4.59% (VDD) and 4.67% (VSS)
       against 3%.
     - serious
     - The SoC's bump pads are a block requirement in the specification:
       20 um pads on a 40 um checkerboard at a stated position, none over
       a delay-line macro. The analysis feeds every M9 strap under each
       pad. Each macro gets an M8 mesh over its M4 supply pins, joined by
       via stacks.
     - sign-off ``ir`` with the pad sources from ``flow/power_sources.py``
   * - R18
     - Port skew at SS read 51.0 ps against 50 at the head of scan chain
       5, because sign-off measures a port register against the mean of
       all flop clock pins, and the chain ends were chosen before the
       tree existed.
     - serious
     - Once the tree is built, each chain end is turned to a neighbouring
       flop within 15 ps (SS) and 10 ps (FF) of the mean flop arrival.
     - sign-off ``clocks`` (port skew), ``scan-sim``
   * - R19
     - The outline was recomputed from each synthesis, and r08's die came
       out 1.479:1 against the 1.5:1 target.
     - minor
     - The die is fixed in the floorplan script (198.612 x 131.76 um).
       The floorplan check holds the aspect within 0.5%, the area within
       26,600 um2 and the utilization within one point of 52%.
     - ``flow/check_floorplan.py`` in CI (layout-check) and on the final
       database
   * - R20
     - Supply straps on M5 and M7 over the macros broke the rule that
       power is carried on M8 and M9, and the floorplan check had been
       widened to pass them.
     - serious
     - Below M8 only the M1 and M2 followpins and the via stacks with
       their landing shapes remain. The check fails on any supply wire on
       M3 to M7, and it was seen to fail on r08's grid.
     - ``flow/check_floorplan.py`` (supply layers)
   * - R21
     - Skew read 116.6 ps at SS over register and macro clock pins
       together. Clock gates lead their flops by their own delay, and the
       macros were clocked on a branch of their own.
     - serious
     - Flop clock pins and macro clock pins are measured apart at SS, TT
       and FF. Flop skew is held to 60 ps. The macros may lead the mean
       flop arrival by up to 70 ps and trail it by up to 30 ps, so that
       their 50 ps input hold stays within reach of the hold repair.
     - ``flow/check_clocks.tcl`` at every corner

Readings after the fixes, from the sign-off and own checks of run r13
(``runs/r13-eco-reroute.rst``):

========  =====================================================  =====================================================
Id        Before (run r08)                                       After (run r13)
========  =====================================================  =====================================================
R17       VDD 4.59%, VSS 4.67% at twelve points per rail         VDD 1.36%, VSS 1.46% from the pad array
R18       port skew 51.0 ps at SS                                port skew 28.3 ps at SS
R19       die 198.02 x 133.92 um, 1.479:1                        die 197.64 x 131.76 um, 1.5000:1, 26,041 um2
R20       supply straps on M5 and M7                             supply wires on M1, M2, M8 and M9 only
R21       116.6 ps at SS over flops and macros together          flop skew 45.5, 35.7 and 31.5 ps at SS, TT and FF;
                                                                 macro lead 19.5 to 66.1 ps at SS
========  =====================================================  =====================================================

Review of the soft-value scale change
-------------------------------------

The ``SOFT`` register of release 1.3 and the scaled soft magnitude were
reviewed twice after release 1.2, each time by a reviewer who had no part
in the change. The first reading (rows E1 to E5) was of the change as
first drawn, against the requirements, the specification, the RTL, the
model and the sign-off configuration. It found no fault in the generalized
rounding, and the 9-bit gap suffices because ``|D|`` stays at or below 255.
The second reading (rows E6 on) was of the specification and the patches
as they stand, against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The change as first drawn used shifts of 2 to 5, with reset code 1
       for release 1.2's shift of 3. On an unforced step ``|D|`` is at most
       ``min(255, 2|h0|)``, so at the default ``h0`` of 0x20 the four codes
       reach at most 15, 8, 4 and 2, and a shift of 5 reaches at most 7 for
       any burst. Two of the three new codes would only shrink a range that
       the present shift already half fills.
     - serious
     - Shifts of 1 to 4, ``m = min(15, |D| >> (1 + k))``, with reset code 2
       for release 1.2's values.
     - ``soft_scale``: every code over four ONUs of different level and
       ``h0``, saturation at 15 at codes 0 and 1
   * - E2
     - Release 1.2's ``registers`` case writes 0x02 as its unmapped address
       (0xFFFFFFFF, 0x12345678, 0xA5, 0xFFFF0000, then 0x1C) and expects
       reads of 0. On the patched RTL it would read the code back and run
       its later bursts at another scale, so the release cases could not
       serve as the regression of code 2.
     - minor
     - The probe moves to 0x0B. Every other case runs unchanged, and the
       interface notes say that 0x02 is now a register.
     - the eleven release cases on the patched RTL (ECO configuration's
       bench)
   * - E3
     - Cones bounded by registers would copy a stage's first trellis step
       with each soft bit of stages 4 to 11, because those bits depend on
       ``gap_mid``. That is about 3,000 to 5,000 cells and some 900
       rerouted loop nets on paths with +13 to +14 ps at SS, against a few
       hundred cells of soft logic.
     - serious
     - Each new cone is cut at nets of release 1.2's netlist that are
       proved equal to the patched netlist's, and the stage's goals are
       set from what remains.
     - ``eco/cones.py`` before the stage; ``cells_added`` and
       ``nets_rerouted`` goals, ``equiv`` and ``slack`` of the ECO
       configuration
   * - E4
     - Two new flops in one chain would make it 690 or 691 flops long
       against chains of 688 and 689, and the frozen chain check fails on
       a spread of more than one.
     - minor
     - The first patch added two flops, one to each of two 688-flop chains.
       The patch that scales even lanes one stage later (E11) adds 42
       flops, so they are spread over all 16 chains, two or three each, and
       the chains end at 690 and 691 flops. A new flop joins a chain only
       at a link whose scan net is a net of its own (from a hold delay cell
       to the next scan input), so that no functional net takes the new
       scan load. Chains of odd length invert their ``scan_out``, which the
       ECO's chain file and the integration notes state.
     - floorplan and chain check and scan shift run on the ECO database
   * - E5
     - CI already took 1,196 to 1,366 s, and a second configuration's
       bench, coverage and mutants add about as much again. A
       configuration run from a copy under ``build/`` also fails ``lock``,
       which looks for the lock from the project's root.
     - minor
     - The ECO configuration runs from the project's root and names the
       patched copy's files. Each CI target is measured, and the README
       says what only ``make signoff`` runs.
     - timed ``.ci/run`` on a clean clone
   * - E6
     - The interface notes told MAC software to write ``SOFT`` before a
       burst's first word reaches ``smp_data``. Such a write also rescales
       the previous burst's words still in the delay line: with burst A on
       words 256 to 399, burst B from word 424 and code 0 written at
       ``T = 413``, all 144 words of A left at the new scale in a model run.
     - serious
     - The specification gives the window on the time base (a write at
       ``T = t_l + 275`` or later keeps burst A at the old code, one at
       ``T = S + 267`` or earlier gives burst B the new one, no window
       when ``S - t_l`` is below 8), and the interface notes give the MAC's
       rule: after A's ``dec_last`` pulse and no later than ``S + 267``.
       These figures are those of the scaling one stage later (E11); the
       first patch had ``S + 266`` and 9.
     - model self-check ``test_soft_write_window`` (bursts 8 words apart,
       a write in the one cycle of the window, and one a cycle early and a
       cycle late, which change only lanes 14 and 15 of ``t_l`` and lanes
       0 and 1 of ``S``); ``soft_scale`` writes in that cycle
   * - E7
     - The specification gave the largest values of codes 0 to 3 at the
       default ``h0`` as 15, 8, 4 and 2, the figures of the rejected shifts
       2 to 5. With shifts 1 to 4 and ``|D|`` at most 64 they are 15, 15, 8
       and 4.
     - minor
     - Corrected in the specification.
     - reading of the text against a model run of 20,000 blocks at
       ``h0`` = 0x20
   * - E8
     - The integration notes and the specification gave release 1.2's
       chains (two inverted, 11,010 scan flops). After the ECO four chains
       are 689 flops long and inverted, and 11,012 flops are in chains, so
       a shift test built from the notes would fail two chains.
     - serious
     - The integration notes give release 1.3's chains from the ECO's
       chain file of run r17: 42 new flops in all 16 chains, 11,052 scan
       flops, chains 0 to 10 and 15 of 691 (inverted) and 11 to 14 of 690.
     - scan shift run on the routed ECO netlist (run r17, all 16 chains)
   * - E9
     - Nothing told software which release it drives, and ``ID`` is the
       same in both.
     - minor
     - ``ID`` stays as it is, because the change is limited to the
       ``SOFT`` register. The interface notes give the probe instead:
       0x02 reads 0 on release 1.2 and the code (2 after reset) on 1.3.
     - ``registers`` and ``soft_scale`` reads of 0x02
   * - E10
     - The patched bench notes said that ``soft_scale`` is run only by
       hand, while the ECO's design file runs it in place of one
       ``reset_start`` seed. The ``reset_start`` read-back did not include
       ``SOFT``, and the ECO's own checks left out the four-state run.
     - minor
     - The notes say that the fifth ``reset_start`` seed moves to the extra
       benches, ``reset_start`` reads ``SOFT`` back, and ``make signoff``
       runs the four-state run on the patched RTL.
     - ECO configuration's bench and extra benches (``reset_start`` now
       fails on release 1.2's RTL, which reads 0 at 0x02); ``make signoff``
   * - E11
     - The new shift selects and rounding hang on the gap nets of the
       add-compare-select loop, whose paths had +13 to +14 ps at SS. Extra
       load on them, or a cone not cut off from them, can use up that
       margin.
     - note
     - The ECO taps the loop only at nets proved equal to the patched
       netlist's, buffers only new nets, and reports slack at every changed
       endpoint after placement. In run r16 the placed change still missed
       setup by 81 ps at the soft registers with the new nets unwired, so
       the gap of an even step is now registered unscaled (its high five
       bits in the last slice of the stage register, 40 flops in all) and
       the next stage scales it, off the loop. Lanes 0, 2 and up to 14 are
       scaled one advancing cycle later than before.
     - runs r16 and r17 (slack at every changed endpoint)
   * - E12
     - The specification's example covered only a write whose execute
       clock advances.
     - note
     - A write that executes in a clock without advance acts as one in the
       advancing cycle before it.
     - ``soft_scale`` writes at clocks 1886 and 2369
   * - E13
     - Every timing rule of the code rested on one case with a single write
       during a payload, and no run wrote an address that a 4-bit decode
       would alias onto 0x02.
     - note
     - ``soft_scale`` gains a write in a clock without advance during a
       payload (clock 2369), one in a run of 16 such clocks between bursts
       (clock 1886), and a write to 0x12 followed by a read of 0x02 (clock
       2440). A mutant that decodes only four address bits fails it.
     - ``soft_scale``

The window rule is tested with bursts 9 words apart, the shortest gap that
has a window, and not at the guard of 24 words that the MAC rule assumes.
