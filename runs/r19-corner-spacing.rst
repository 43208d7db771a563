Run r19: corner spacing between held and routed wires, and rounds that route only what clashed
===============================================================================================

Run r18's route C left 0 router markers, but sign-off's ``routing`` check
read 286 corner-spacing markers and the deck 64 corner-to-corner errors,
every one between a held net and a routed net. This run takes that up on
the same build folder and placement (``eco_guided.odb`` of commit e6d71a8);
only the routing stage, the final stage and the checks are new.

What the router does not see
----------------------------

The router holds its wires to the spacing rules against the held special
wiring, but it does not hold them to the technology LEF's corner-spacing
rule (``LEF58_CORNERSPACING``: 20 nm on M2 and M3, 40 nm on M4 to M7)
against it. Of the clashes read in this run, most are line ends on
neighbouring tracks: a routed wire ends, often with a short patch of 5 to
17 nm beyond its via, 3 to 15 nm short of or past a held line end 18 nm
away on the next track.

``eco/corner_check.py`` finds these clashes in the scratch database after
each round. Two shapes of different nets clash when they do not overlap in
either projection, lie less than the layer's corner spacing apart in both x
and y, at a corner that is convex in its own net's metal, unless the other
net's metal near that corner also runs along one of the corner's edges
(then the two face each other edge to edge, which the router checks). On
route C's routed database it named all 286 of sign-off's markers (285 net
pairs) and one pair more, and all 64 deck errors lie within 50 nm of one of
its clashes. A first version without the edge exception named 1,695
clashes and 766 held nets, most of them where the routed net's own metal
runs on past the held corner. ``make corner-check`` (in ``make test``) runs
the check on hand-written shapes under ``tests/cases/corner_check``: four
clean pairs must name no held net and three clashing pairs exactly their
three held nets. Each of three planted changes to the check (no convex
corner found, the edge exception dropped, the spacing widened) made one of
the two cases fail.

Three ways of releasing
-----------------------

All routes ran at 12 threads. Round 1 is the same in all three: the 1,518
changed nets and the 114 held nets that clash with the new cells' metal
(1,288 to 1,298 s, 204 markers naming 157 held nets, 882 corner clashes
naming 253 held nets).

1. Each round from the placement's database, with every released net
   routed again (r18's scheme, with the corner check added). Round 2
   routed the 1,518 changed and 508 released nets (1,037 s) and left 660
   clashes on 190 more held nets: the new wires of the released nets made
   about as many clashes as the round before, so this does not converge.
   Round 3 was stopped.
2. Each round from the previous round's database, routing again only the
   nets that the previous round named (the held net of each clash, and
   every signal net that a marker names), and holding all others, those
   routed in earlier rounds too. Rounds 2 to 3 went from 556 to 214 to 112
   nets (706 and 383 clashes), but 63 of round 4's 112 nets had been
   routed in round 2 and now clashed with wires of round 3, which the
   router could not see in turn. Round 4 was stopped at its start.
3. As 2, with both nets of each clash routed again together, so that the
   router sees both as its own wires. Round 2 was run from scheme 2's round
   1 database with its list rebuilt from round 1's reports (556 nets and
   the 215 routed nets of round 1's clashes, 744 in all), which is what the
   script of commit 5201ee2 writes after that round.

A fourth variant, tried in round 7 of scheme 3 and not kept, left the held
nets with metal in the corridors of the nets to route as regular nets with
their wiring (4,734 of them), so that the router would keep their wires in
its first passes and see every rule against them. The router's passes read
1,877 and 1,590 violations, and it reported DRT-1231 on the ``SE`` pin of
a scan flop (``u_ffe.u_window...register[1][25]``), the failure that runs
r11 to r13 met on the reloaded block, and did not end; it was stopped
after 18 minutes, and round 7 was run again without it.

Scheme 3's rounds (``reports/eco_corners_roundN.txt``, logs
``route_held_N.log``):

=====  ======  =======  ========  ========  ===========  ==========  ==============
Round  Nets    Time     Markers   Corner    Held nets    Next        Keep-outs
       routed  (s)      at end    clashes   in clashes   round
=====  ======  =======  ========  ========  ===========  ==========  ==============
1      1,632   1,294    204       882       253          556         none
2      744     763      11        663       187          337         none
3      337     940      4         331       99           173         none
4      173     706      1         166       50           88          none
5      88      479      0         96        27           51          none
6      51      432      0         48        16           31          none
7      31      253      0         45        14           27          none
8      27      246      0         18        6            11          none
9      11      292      0         15        3            6           M3 (492,800)
10     6       171      0         8         2            3           M3
11     3       117      0         4         1            2           M3, M4
12     2       118      0         4         1            2           M3, M4
13     2       103      0         0         0            none        M3, M4
=====  ======  =======  ========  ========  ===========  ==========  ==============

Round 1's time is that of scheme 2's round 1, whose database scheme 3
went on from. Round 3 ran beside a sign-off run of release 1.2 (below), so
its time says little. The 13 rounds took 5,914 s of routing, about 23 GB
in round 1 and 6 GB in the last.

The tail shrank by about half a round and stalled near 30 nets (rounds 6
to 8). Read on the round 7 database, its clashes were nearly all on M3:
two vertical wires on neighbouring tracks whose ends, each at a via,
stop 2 to 8 nm apart in y, the routed one often with a patch of 2 to 20 nm
beyond its via. From round 9 each held line end on M3 got a keep-out in
the scratch database: a special box of the held net 1 nm wider than the
wire on each side, reaching 20 nm beyond the end. The router keeps its
ordinary spacing from it, which bars its wires from ending in that zone
on the next track (and also from passing it, which the rule would allow).
Round 9 then left clashes on M2 and M4 only; M4 got keep-outs (40 nm)
from round 11, and the last M2 clashes went in round 13. M2 has no
keep-outs: there the box would also hold a wire on the same track 7 nm
further off than the end-to-end rule, next to the cells' pin access.

So the committed script (keep-outs on M3 and M4 in every round) has not
run all its rounds in one go: rounds 1 to 8 of this run ran without
keep-outs, rounds 2 to 6 before round 7 was run again, and round 2 from a
list rebuilt by hand as described above.

Round 13 left 0 router markers and 0 corner clashes. The stage gave 2,298
nets new wiring (the 1,518 changed nets and 780 held nets released over
the rounds, against 273 in r18), 471 nets the release's wiring back, and
held 84,216 nets in its last round. The final stage swapped 22 cells to
SLVT and read +7.5 ps setup at SS and +7.1 ps hold at FF on the flow's
extraction (``eco fix`` in ``logs/fix.log``).

``make eco-report`` read the 98 changed endpoints at +232.7 ps setup and
+35.7 ps hold at worst (release 1.2: +35.2 and +11.2 ps), the block at
+7.5 ps setup at SS and +7.1 ps hold at FF, and the worst paths through a
new cell at +152.5 ps setup and +9.8 ps hold (``reports/eco_paths.rpt``).
``make eco-picture`` drew ``doc/img/eco.svg`` again from this database; it
came out the same, since it shows cells, not wires.

Sign-off
--------

``make eco-views-release THREADS=12`` rebuilt ``views/1.3`` from this
database (the LEF is unchanged; the Liberty files follow the new wiring),
and ``make eco-signoff THREADS=12 SIGNOFF_FLAGS=--record`` (working tree
of commit 4801c55 with those views) gave SIGNOFF FAIL with 26 checks
passed:

================  ==============================================================
Check             What it read
================  ==============================================================
``routing``       no marker: fails only because ``signoff/pending`` still had
                  its row ("nothing fails under the pending row")
``drc``           no corner-to-corner error in the sampled windows: the same
``lvs``           pass
``slack``         setup +7.5 ps at SS, hold +7.1 ps at FF, both modes
``clocks``        pass
``goals``         open: ``nets_rerouted`` 2,505 (at most 1,800);
                  ``cells_added`` 954 and ``cells_removed`` 257 pass
``equiv``         open (pending row, 'tool:'), as in run r18
================  ==============================================================

``frozen``, ``rtl``, ``gatesim``, ``electrical``, ``ir``, ``power``,
``bench``, ``coverage``, ``mutants`` and ``rebuilt`` passed as well. The two
pending rows for ``routing`` and ``drc`` were then removed, and
``signoff run signoff/kainji_eq_eco.toml -j 12 --record`` on the same
database and views gave SIGNOFF OPEN with 28 checks passed: everything
that fails is on the pending list (``equiv`` and the ``nets_rerouted``
goal). It read 0 router markers, 0 DRC errors in the sampled windows, IR
drop 1.47%, power 82.6 mW, clock skew 41.6 ps and port skew 23.1 ps, and
recorded the configuration's 18 figures in ``runs/signoff.csv``.

The own checks of ``make eco-signoff`` on this database all passed: scan
shift through all 16 chains (690 and 691 flops, 1,482 cycles), the
four-state reset run, shares (938 SLVT cells, 1.1%), clocks (flop skew
39.8, 31.4 and 27.8 ps and insertion 331.8, 247.0 and 199.5 ps at SS, TT
and FF), floorplan, fill and decap (88.6%), and ``make eco-prove`` (the
register proved equal by BDDs, and the run with its D driver inverted found
different).

``nets_rerouted`` counts 954 new nets, 257 removed ones and 1,294 existing
nets with new wiring. The stage routed 2,298 nets; some released nets came
out with the wiring they had. The goal stays at 1,800 and is listed with
its cause in ``signoff/pending``.

Release 1.2's sign-off beside the route
---------------------------------------

A dry run, ``make -n -j2 signoff``, meant to read the new ``make signoff``
recipes, ran them: make runs a recipe line that calls make even under
``-n``, and both parts' lines do. Release 1.2's part ran in full on the
unchanged release build while scheme 3's round 3 routed: SIGNOFF PASS and
every own check passed (``build/signoff-release.status`` 0), the sign-off
in about 19 minutes at ``-j 12``. The ECO part then waited on the lock and
began its sign-off on the r18 database, which was stopped. This is the
first run of the new ``make signoff``: the lock kept the two sign-off runs
apart, and release 1.2's sign-off beside a 12-thread route ran without
running out of memory.

CI
--

``.ci/run`` on a clean clone of commit 4801c55 with an empty HOME passed in
1,633 s, beside the views and the sign-off of this run (synthesis 637 s,
placement 760 s, repair 57 s).

The committed route from round 1
--------------------------------

At the end of the run the committed script (commit 364f052, keep-outs on
M3 and M4 in every round) was started from round 1 on a copy of
``eco_guided.odb`` in a scratch build folder, to see how it converges from
the start. It was stopped at the landing time, during round 3:

=====  ======  =======  ========  ========  ===========  ==========
Round  Nets    Time     Markers   Corner    Held nets    Next
       routed  (s)      at end    clashes   in clashes   round
=====  ======  =======  ========  ========  ===========  ==========
1      1,632   1,406    275       298       73           489
2      489     1,334    44        195       48           129
=====  ======  =======  ========  ========  ===========  ==========

The keep-outs cut round 1's corner clashes from 882 to 298 (292 of them
on M2, which has none, and 6 on M3), but the router ended its rounds with
more markers (275 and 44, against 204 and 11 without keep-outs: shorts,
metal spacing and end-of-line keep-out), and round 2 took all ten passes.
So the keep-outs from round 1 do not yet make the route shorter, and a
clean run of release 1.3 with this script would need more rounds than are
measured here.

What this run leaves open
-------------------------

* The ``nets_rerouted`` goal: 2,505 against 1,800. Fewer released nets
  would need the new cells placed clear of held M2 wires, and a router that
  holds the corner rule against held wiring.
* ``equiv``'s undecided register (pending row, 'tool:'); signoff 1.6d
  leaves it undecided, as the version of run r18 did.
* The committed held route has not run all its rounds in one go (above),
  and from round 1 it converged no faster in its first two rounds. A clean
  run of release 1.3 will route with keep-outs from round 1, so its
  wiring, and the Liberty views built from it, can differ from this run's;
  sign-off's ``rebuilt`` check allows 1% on Liberty figures. Whether the
  keep-outs should start at a later round, or M2 needs its own treatment,
  is open.
* Release 1.3's clean-checkout ``make signoff`` of both configurations. By
  this run's times it needs about 2.75 hours for release 1.2's build, 20
  minutes for the ECO's synthesis and placement, 100 minutes or more for
  the held route (the committed script's first two rounds alone took 46
  minutes), and about 45 minutes for the ECO's sign-off and own checks;
  ``make -j2 signoff`` runs release 1.2's sign-off beside the ECO stage.
  That is close to the six hours a session leaves for it.
