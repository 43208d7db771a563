Run r15: the committed state from an empty build folder
=======================================================

A clean clone of commit e5f731e (the flow of run r14, the views of release
1.2) under the work area, with an empty build folder:
``make signoff THREADS=12 SIGNOFF_FLAGS=--record``. Nothing in the flow
changed; the run repeats run r14 with no stage taken from an earlier build
folder. The ``.ci/run`` rehearsal ran beside it at the lowest priority
during synthesis to global route.

Stage times (12 threads): synthesis 489 s, placement 612 s, repair 55 s,
clock tree 290 s, global route 263 s, detailed route 3,141 s (30.0 GB),
ECO stage 3,813 s (30.5 GB), GDS 13 s.

Outputs: ``synth.v`` and ``route.odb`` equal r13's byte for byte, and
``final.odb`` and ``final.v`` equal r14's. The two GDS files differ; they
were not compared further. The ECO stage placed the same delay cells and
its router went through the same marker counts as in r14 (17,264, 1,720,
1,007, 17, 2, 2, 0).

Sign-off
--------

The first sign-off ended **SIGNOFF FAIL**: 28 checks passed, and
``rebuilt`` could not run, because ``build/kainji_eq/views/kainji_eq.lef``
did not exist. ``make signoff`` did not build the views, and runs r13 and
r14 had found views in their build folders from an earlier ``make views``
(in r14, r13's views from the copied folder, so its first sign-off had not
judged its own views). Commit cadcad8 makes ``signoff`` depend on
``views``. In the same clone at that commit (only the ``Makefile`` and
documents changed, so no stage ran again), ``make signoff THREADS=12
SIGNOFF_FLAGS=--record`` built the views, which passed
``flow/check_views.py``, and gave **SIGNOFF PASS**: 29 checks passed,
``rebuilt`` among them against release 1.2's views, not applicable
``frozen``, ``antenna``, ``levels``, ``faults`` and ``record``. The
recorded ``runs/signoff.csv`` equals r14's. Every figure equals r14's
(``runs/r14-eco-hold-decap.rst``): setup +10.3 ps at SS, hold +7.2 ps at
FF, IR 1.36% and 1.47%, 84,026 cells.

Every own check passed after that sign-off: scan shift of 16 chains,
four-state reset run, gated-flop and SLVT shares, clocks at every corner,
and the floorplan, fill and decap check on the routed database.
