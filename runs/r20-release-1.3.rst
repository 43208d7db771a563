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
