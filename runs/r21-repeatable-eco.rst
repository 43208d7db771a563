Run r21: a repeatable ECO stage, equiv retried, and the order of CI's jobs
==========================================================================

Run r20 left two things unexplained: ``eco_guided.odb`` differed from run
r19's in 10,873 bytes of one object table, and the corner report listed
its clashes in a different order from run to run. This run finds the
cause of both, mends them (commit beca334), and shows on the ECO stage
that every result that the release hands on stays as in run r20. It also
tries sign-off's ``equiv`` again, changes the order of CI's jobs (commit
0cac9bd), and makes the route and final stages follow their scripts'
content rather than their dates (commit 18ec8d2).

All runs used 12 threads on the 15-core machine. Routing and placement
took 9% to 40% longer than in runs r19 and r20 for the same work (below),
so times from this run compare with each other, not with earlier runs.

What made the object numbers differ
-----------------------------------

A dump of every net's and instance's number in ``eco_placed.odb`` of run
r19's build and of run r20's showed the same names, but 252 lines with
other numbers, all of them objects that ``eco/apply.tcl`` creates after
it sweeps the dead gates: the nets of the hold delay cells
(``eco_hold_*_net*``, ``net11624``) and of the isolation buffers
(``eco_isolate_net_*``). The sweep took the input nets of each swept gate
through ``lsort -unique``, which sorts OpenROAD's object handles, and a
handle's text is the object's address. The order in which the sweep then
destroyed gates and nets therefore followed the addresses, which differ
from run to run, and the database hands the freed numbers to the objects
created next. The set of swept gates does not depend on that order (the
sweep runs until no dead gate is left), so only the numbers changed.

The same sort on handles chose the order of the SLVT swaps in
``eco/apply.tcl`` and ``eco/fix.tcl``; every cell of a round is swapped
whatever the order, so there it changed only the order of the log lines.
The corner check of ``eco/route_held.py`` walked the routed nets from a
Python set, whose order changes with each process, so its report listed
the same clashes in another order.

Commit beca334 takes the sweep's input nets once each in pin order, the
swap candidates by name, and the routed nets and the clashes sorted.

The ECO stage again
-------------------

Two clean clones of beca334 each got a copy of run r20's build folder
(release 1.2's ``final.odb``, the patched synthesis and the cones, all
unchanged by the commit), and ``make eco-place THREADS=12`` ran in both
at once (271 s each):

* ``eco_placed.odb`` and ``eco_guided.odb`` are equal byte for byte
  between the two runs.
* ``logs/apply.log`` equals run r20's but for the lines that give times.
* The DEF written from ``eco_guided.odb`` equals the one from run r20's
  ``eco_guided.odb``, and so do the global-route guides (694,051 on
  84,218 nets), listed by net.

``make eco-views THREADS=12`` then ran on in one of them, alone on the
machine:

* The held route took the same 13 rounds as run r20. Round 1's marker
  report equals r20's byte for byte, its corner report holds the same
  clashes, and the list of nets that each round names for the next equals
  r20's in all 12 rounds after the first, as do the lists of released and
  routed nets: 2,298 nets with new wiring (1,518 changed, 780 held nets
  released), 471 with the release's wiring back, 84,216 held, 0 markers
  and 0 corner clashes at the end. Routing took 6,788 s (r20: 6,234 s),
  round 1 1,554 s, at a peak of 20.8 GB.
* The final stage swapped 22 cells to SLVT and read +7.5 ps setup at SS
  and +7.1 ps hold at FF, as in run r20.
* ``final.def`` equals run r20's byte for byte. ``final.odb`` differs in
  its object numbers (run r20's came from the addresses), ``final.v``
  only in the place of five wire declarations (its sorted lines are equal),
  and ``final.spef`` in its date and in the numbers of its name map.
* The rebuilt LEF and Liberty views equal ``views/1.3`` but for the
  header line that ``make views-release`` adds.

Sign-off of that database
-------------------------

Before the sign-off, the clone was brought to commit 749fc37 by ``git
pull``, and ``make eco-signoff`` began to route again: the route and final
rules depended on the dates of their scripts, which the checkout had
renewed, where every other stage depends on a stamp of their content. It
was stopped at once, having removed ``eco_routed.odb`` and the round lists.
Commit 18ec8d2 gives both rules content stamps, as the other stages have.
In the clone, ``eco_routed.odb`` was put back from run r20's build (the
same wiring; sign-off does not read it, and ``final.odb``, built from this
run's route, was kept), the two new stamps were written with the scripts'
checksums and a date before ``final.odb``, and ``make eco-signoff
THREADS=12`` at commit 18ec8d2 then went straight to the GDS, the views and
sign-off, without routing again.

It ended with exit status 0 after 1,448 s. ``signoff run
signoff/kainji_eq_eco.toml`` gave SIGNOFF OPEN with 29 checks passed, open
only ``equiv`` (the same register) and the ``nets_rerouted`` goal (2,505),
both under their rows in ``signoff/pending``, and ``antenna``, ``levels``
and ``faults`` not applicable. Its figures are run r20's: setup +7.5 ps at
SS, hold +7.1 ps at FF, 0 router markers, 0 DRC errors in the sampled
windows, IR drop 1.47%, 82.6 mW, clock skew 41.6 ps, port skew 23.1 ps,
954 cells added and 257 removed, and ``record`` passed against
``runs/signoff.csv`` (run without ``--record``). Every own check passed:
scan shift of 16 chains (1,482 cycles), the four-state reset run, gated
flops 99.02%, SLVT 1.11%, the clocks, floorplan, fill and decap (88.6%)
checks, and ``make eco-prove`` (the register equal by BDDs, and different
with its D driver inverted).

So the figures of release 1.3 (run r20) stand for commits beca334 and
18ec8d2 too. The release run itself stays r20's at commit ba93470: this
run started the ECO stage from r20's build folder, not from an empty one.

equiv
-----

The 'tool:' row was tried again:
``signoff run signoff/kainji_eq_eco.toml --only equiv`` on run r20's ECO
database, with signoff 1.6d, left the same register
(``u_ffe.g_coeff[1].u_update.product_sum[0]``) undecided in 68 s. The
row in ``signoff/pending`` names this run, and ``make eco-prove`` still
stands in.

The row for ``nets_rerouted`` now also gives the margin that the goal
leaves: the edit alone makes 1,775 of the 1,800, so at most 25 held nets
could be routed again, where round 1 already releases 114 whose metal lies
over the new cells' pins.

CI
--

Commit 0cac9bd puts the flow to the repaired database first in ``make
test``, runs the four sign-off benches (``bench`` and ``mutants`` of both
configurations) at ``nice -n 10``, and has ``.ci/run`` use six jobs, so
that all four run at once while synthesis takes its one core.

``.ci/run`` with an empty HOME on a clean clone of 0cac9bd passed in
2,048 s, with nothing else running. Synthesis started about 20 s in (after
the Liberty files were unpacked), and the four benches ended about 6
minutes in (each ``mutants`` run in 335 s, against 435 and 446 s in run
r19's CI); but synthesis took 860 s, of which ABC 701 s, and placement
871 s with nothing beside it, against 614 to 760 s in earlier runs on an
idle machine. Synthesis alone in the same clone right after (``make
build/kainji_eq/synth.v``, nothing else running) took 770 s, of which ABC
634 s, against 489 s in run r15.

A clean clone of commit 18ec8d2, the last that changes anything that CI
runs, passed ``.ci/run`` in 2,026 s later the same day, with synthesis
859 s.

So the benches beside it now cost synthesis about 90 s (860 against 770),
where the order before cost about 170 s (658 against 489 at commit
8b9fc19); but the machine ran about 1.5 times slower on synthesis and
placement than in those runs, so this run cannot show what CI takes on an
idle machine as it was then. CI stays well over its 20-minute aim: the
flow to the repaired database binds it, and its stages belong to release
1.2's frozen flow.
