Run r24: release 1.6, every pin a pin pitch from ``clk``
=========================================================

Release 1.5's LEF (run r23) put ``scan_en`` on the M5 track next to
``clk`` on the south edge: 0.048 um centre to centre along the edge,
0.092 um between the pin centres, 0.024 um edge to edge. The integration
notes give the SoC at least 0.24 um between any two pins on one layer.
The floorplan places ``clk`` alone with ``place_pin`` and then the rest
with ``place_pins -min_distance 0.2``, and that minimum held only among
the pins that ``place_pins`` placed itself. In release 1.4's die the
placer had put ``rst_n`` and ``scan_en`` on M7, so it did not show; in
release 1.5's wider die it put them on M5 and gave ``scan_en`` the free
track beside ``clk``.

The change
----------

Commit 18eaa40:

* ``flow/floorplan.tcl`` closes the south edge to ``place_pins`` from
  0.239 um west to 0.239 um east of the clock pin's centre (``-exclude``),
  so that no pin that it places comes within one pin pitch of ``clk``.
  In the new floorplan the nearest pins are ``scan_en``, 0.288 um east,
  and a scan pin 0.432 um west; the scan pins are placed again at
  placement and at the clock tree.
* ``flow/check_floorplan.py`` (placed and final databases, and so CI's
  layout check) and ``flow/check_views.py`` (the LEF, in ``make views``
  and so in ``make signoff``) hold every two signal pins on one layer at
  least 0.24 um apart, centre to centre.
* ``make pin-spacing-check``, part of ``make test``, runs the view check
  on two hand-written LEFs under ``tests/cases/pin_spacing``.
* The comment over the clock skew buffers in ``flow/eco.tcl`` gives the
  reason alone. The slack figures that it gave are run r22's, and stay in
  that run's record.

Both new checks were seen to fail on release 1.5 and pass on release 1.4::

    $ python3 flow/check_views.py views/kainji_eq.lef          # at 66ae261, release 1.5
    FAIL    pin spacing          301 pin shapes, at least 0.24 um apart on each layer; closer: clk and scan_en on M5 0.092 um
    $ python3 flow/check_floorplan.py --final <run r23 final.odb>
    FAIL  pin spacing        301 pins, at least 0.24 um apart on each layer; closer: clk and scan_en on M5 0.092 um
    $ python3 flow/check_views.py <LEF of ccbd583, release 1.4>
    PASS    pin spacing          301 pin shapes, at least 0.24 um apart on each layer

``make pin-spacing-check`` passes: ``good.lef`` (a pair exactly 0.24 um
apart on M5, a pair 0.024 um apart on two layers) passes, and ``bad.lef``
(release 1.5's ``rst_n``, ``clk`` and ``scan_en``) fails naming ``clk``
and ``scan_en`` at 0.092 um.

The layout run
--------------

``make final THREADS=12`` ran in the working checkout, on run r23's build
folder, with the flow scripts that commit 18eaa40 holds (the two new
checks and their self-test, which the flow does not call, were committed
during the run). The synthesis and scan stamps matched, so those stages
were not run again, and every stage from the floorplan on was. A
``.ci/run`` rehearsal of a clean clone of 18eaa40 ran at the lowest
priority beside the clock tree, global route and the first detailed-route
passes, and passed in 1,536 s. Its placed and repaired databases are the
same as this run's, instance for instance, pin for pin and net for net.

=================  ==========  ==============  ============  ===========
Stage              Time (s)    WNS at SS (ps)  Hold FF (ps)  Cells
=================  ==========  ==============  ============  ===========
placement          822         -40.9           -14.1         77,677
setup repair       84          +0.8            -14.1         77,679
clock tree         420         +0.6            +7.0          84,426
global route       442         -5.0            +11.7         84,976
detailed route     4,178       +7.1            +5.9          84,976
ECO stage          4,356       +9.3            +7.1          85,028
=================  ==========  ==============  ============  ===========

Timing here is the flow's own, as in run r23's table: placement estimates
up to the clock tree, global-route parasitics at global route, and
extracted wires after the detailed route. Global route had no overflow
(536,115 um of wire). Its worst paths were ``u_burst_ctrl.time_now[12]``
to ``u_burst_ctrl.tag_last`` (-5.0 ps) and four ACS-loop paths of
``u_mlse`` between -1.5 and -0.3 ps, all met once the wires were
extracted. The detailed route took five passes (18,199 markers after the
first, then 1,913, 1,033, 21 and 0).

The pins of the routed block: every pin of the west, east and north edges
is where release 1.5 had it. On the south edge ``clk`` is unchanged at
x = 99.324 um, ``rst_n`` is at 96.972 um and ``scan_en`` at 99.612 um,
both on M5, and the 32 scan pins, which the clock-tree stage places below
the chain ends, span x = 7.98 to 194.22 um. The pins nearest ``clk`` are
``scan_en`` (0.288 um east) and ``scan_out[7]`` (1.872 um west).

The ECO stage found no register clock pin over 60 ps at SS, so it added no
slew buffer. The routed block read 101.7 ps of flop skew at SS, and 14
skew buffers went on 10 leaves: three on
``clknet_3_4_0_u_mlse.u_block.g_group[0].g_slice[3].gclk`` (earliest flop
267.4 ps against a floor of 311.1 ps), two each on two small leaves and
one each on seven. It then found no setup miss, put in 38 hold delay
cells in two rounds (36 and 2), 20 of them at flops of
``u_mlse.u_block`` slice 3, changed 98 nets and routed the block again in
five passes (18,311 markers after the first, 0 after the last, 4,072 s).

Sign-off
--------

``make gds views``, ``make views-release`` and ``make signoff THREADS=12
SIGNOFF_FLAGS=--record`` on the final database, in the same checkout,
ended with exit status 0::

    SIGNOFF PASS kainji_eq: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check passed: scan shift of 16 chains of 691 (1,482 cycles), the
four-state run, gated flops 98.99%, SLVT 0.91%, flop skew, insertion and
macro lead at SS, TT and FF, and the floorplan, pin spacing, fill and
decap check on the routed database (88.6% of the fill in decaps). The
view check passed the built LEF's pin spacing (301 pin shapes).

==============================  ===================  ===================
Figure                          Run r23 (1.5)        Run r24 (1.6)
==============================  ===================  ===================
nearest pin to ``clk`` on M5    0.092 um (fails)     0.288 um
setup at SS (``func``)          +5.2 ps              +9.3 ps
hold at FF                      +8.9 ps              +7.1 ps
clock slew at TT                45.6 ps              50.0 ps
port skew at SS                 16.9 ps              18.7 ps
flop skew SS, TT, FF (own)      45.8, 34.4, 28.1 ps  47.5, 34.6, 29.2 ps
latest flop at SS (own)         349.4 ps             351.7 ps
macro lead at SS (own)          5.0 to 69.5 ps       3.2 to 64.4 ps
IR drop, VDD and VSS            1.47%, 1.44%         1.47%, 1.47%
power                           83.0 mW              83.0 mW
cells                           85,378               85,028
DRC markers not judged          36,580 in 18 rules   36,428 in 17 rules
==============================  ===================  ===================

The worst setup path at SS runs from
``u_mlse.g_stage[1].u_acs.u_register...register[1][44]`` to
``u_mlse.g_stage[2]...register[1][26]``, an ACS-loop path. The worst hold
path at FF runs from ``u_mlse.u_block.g_group[0].g_slice[3].register[1][50]``
into the scan input of ``register[1][46]`` of the same slice, whose leaf
the skew buffers moved. ``equiv`` passed in full; ``rtl`` notes 4 of
34,214 compare points resting on 20,000 random cycles. Mutants 28 of 30
and 19 of 20, coverage 100% of lines and branches, gate-level runs 24 of
24. The IR drop peaks at an SRAM macro's clock buffer at (79.6, 119.1) um
on ``VDD`` (10.3 mV) and at a clock buffer at (83.0, 13.0) um on ``VSS``
(10.3 mV).

What stays open
---------------

* The placement stage puts the scan pins below the chain ends with its
  own rule, which measures from the west edge of the ``clk``, ``rst_n``
  and ``scan_en`` pins with 0.2 um, so a scan pin could sit 0.192 um west
  of one of them on the placed database. The clock-tree stage places
  every scan pin again from pin centres, which keeps 0.24 um, and the
  layout check on the placed database would fail if it happened. In this
  run the placed database passed it. The rule was left, since a change to
  the placement script reruns the layout: with only that rule changed, a
  placement of the same inputs mirrored one cell differently
  (20,793 against 20,794 mirrored instances) and gave the same pins.
* The tree stage still builds the early slice-3 branch of
  ``u_mlse.u_block``, and the ECO stage mends it after the route with
  buffers sized by rule.
* Hold at FF has 7.1 ps to spare, on a flop behind those buffers.
* CI of a clean clone of 18eaa40 passed in 1,536 s on a machine busy with
  this run, and of b64337e (this release's documents) in 1,677 s on an
  otherwise idle machine (synthesis 528 s, placement 866 s), both over the
  20-minute aim.
