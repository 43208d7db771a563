Run r20: release 1.3 from a clean checkout
==========================================

Run r19 routed release 1.3's ECO in 13 held rounds, but with scripts that
changed between rounds: the line-end keep-outs came in at round 9 (M3)
and round 11 (M4), and the committed script of that run put them in every
round. Started from round 1, that script left more router markers and took
longer (``runs/r19-corner-spacing.rst``). This run makes the committed
script follow r19's schedule, checks that it repeats r19's rounds, and
builds both configurations from a clean checkout.

The keep-out schedule
---------------------

Commit ba93470 starts the keep-outs at run r19's rounds: M3 from round 9,
M4 from round 11 (``KEEPOUT_FROM`` in ``eco/route_held.py``;
``ECO_KEEPOUT_FROM`` sets other rounds). It also raises
``ECO_ROUTE_ROUNDS`` from 15 to 20, so that a route that needs a few more
short rounds than r19's 13 does not fail, and makes ``make signoff``
synthesize the ECO's patched RTL beside release 1.2's flow, since that
synthesis needs only the patched copy.

Does the script repeat run r19?
-------------------------------

Each round below ran the script of commit ba93470 at 12 threads in a
scratch build folder, on run r19's placement database (``eco_guided.odb``)
or on r19's database of the round before, with r19's net list for the
round:

=====  ===================  ======================================================
Round  Started from         Compared with run r19
=====  ===================  ======================================================
1      ``eco_guided.odb``   ``held/round1.odb`` equal byte for byte; the same 204
                            markers, 882 corner clashes and 744 nets for round 2
2      round 1 of this run  ``held/round2.odb`` equal; the same 337 nets for round 3
9      r19's round 8        ``held/round9.odb`` equal (492,800 keep-outs on M3);
                            the same 6 nets for round 10
11     r19's round 10       ``held/round11.odb`` equal (579,997 keep-outs on M3
                            and M4); the same 2 nets for round 12
=====  ===================  ======================================================

The corner reports (``reports/eco_corners_roundN.txt``) hold the same lines as
r19's in another order: the routed nets are indexed from a Python set,
whose order changes from process to process. Nothing else depends on that
order. Rounds 3 to 8, 10, 12 and 13 were not run alone; rounds 3 to 8 run
the same code as round 2, and rounds 10, 12 and 13 the same as rounds 9
and 11.

The release run
---------------

A clean clone of commit ba93470 under the work area, with an empty build
folder: ``make -j2 signoff THREADS=12 SIGNOFF_FLAGS=--record``, started at
18:24. The rehearsals above ran beside its first stages, and a ``.ci/run``
rehearsal at the lowest priority beside its detailed route, so its stage
times are longer than an idle machine's.

Release 1.2's part. Stage times: synthesis 733 s, placement 816 s, clock
tree 489 s, global route 492 s, detailed route 4,559 s (30.3 GB), ECO
stage 4,053 s (29.7 GB). ``route.odb`` and ``final.odb`` equal the
ones of the build folder that run r19 used, byte for byte, and so
does the ECO's patched synthesis (488 s, beside release 1.2's). Sign-off
of ``signoff/kainji_eq.toml`` gave **SIGNOFF PASS** (29 checks passed;
``frozen``, ``antenna``, ``levels``, ``faults`` and ``record`` do not
apply), and its record left ``runs/signoff.csv`` unchanged. Every own check
passed: scan shift of 16 chains (1,478 cycles), the four-state reset run,
gated flops 99.04% and SLVT 0.88%, flop skew 46.3, 36.4 and 32.2 ps and
insertion 327.5, 244.2 and 197.7 ps at SS, TT and FF, and the floorplan,
fill and decap check.

The ECO's part. The cones (144 s) equal the previous build's.
``eco_guided.odb`` (282 s) has the same size as r19's and its log the same
lines, but 10,873 bytes differ, all in one table of object numbers near
the start of the file; the DEF that the route's second round writes from
it is the same as the rehearsal's, and each round named the same nets for
the next as run r19 did.

The held route took the same 13 rounds as run r19 (6,234 s of routing in
all, round 1 1,537 s, beside release 1.2's sign-off in its first rounds),
and each round's list of nets for the next round equals r19's. Round 13
left 0 markers and 0 corner clashes: 2,298 nets with new wiring (1,518
changed, 780 held nets released), 471 with the release's wiring back and
84,216 held. The final stage swapped the same 22 cells to SLVT and read
+7.5 ps setup at SS and +7.1 ps hold at FF. The rebuilt LEF and Liberty
views equal ``views/1.3`` but for the header line that ``make
views-release`` adds.

Sign-off of ``signoff/kainji_eq_eco.toml`` gave **SIGNOFF OPEN** with 28
checks passed; open only ``equiv`` (the undecided register
``u_ffe.g_coeff[1].u_update.product_sum[0]``) and the ``nets_rerouted``
goal (2,505 against 1,800), both under their rows in ``signoff/pending``;
not applicable ``antenna``, ``levels``, ``faults`` and ``record``.
``routing``, ``drc``, ``lvs``, ``frozen`` (257 placement and 42 clock-tree
exceptions), ``rebuilt``, ``slack``, ``clocks``, ``ir`` and ``power``
passed; its record left ``runs/signoff.csv`` unchanged, so every recorded
figure equals run r19's (power 82.6 mW, setup +7.5 ps, hold +7.1 ps). The
own checks passed: scan shift of 16 chains of 690 and 691 flops (1,482
cycles), the four-state reset run, SLVT 1.11%, flop skew 39.8, 31.4 and
27.8 ps and insertion 331.8, 247.0 and 199.5 ps at SS, TT and FF, fill and
decap 88.6%, and ``make eco-prove`` (the register equal by BDDs, and the
run with its D driver inverted found different).

``make signoff`` ended with exit status 0 after 19,936 s (5 h 32 min) at
a peak of 30.3 GB, started at 18:24 and ended at 23:56.

What stays open
---------------

* ``nets_rerouted``: 2,505 against the goal of 1,800, with its cause in
  ``signoff/pending``; the goal was kept.
* ``equiv``: the 'tool:' row. Retried in this run (signoff 1.6d, equiv
  alone, 59 s, and in the release run): the same register is undecided.
  ``make eco-prove`` stands in.
* Release 1.3 is therefore recorded but not signed off: SIGNOFF OPEN, not
  SIGNOFF PASS, and ``signoff/pending`` is not empty.
* ``eco_guided.odb`` is not byte-equal from run to run (above), and the
  round databases of this run differ from r19's in the same table, though
  the DEF, every net list and every count that were compared are the same;
  what makes the object table differ was not traced.
