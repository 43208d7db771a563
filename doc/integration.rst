Kainji-EQ integration notes
===========================

``kainji_eq`` is a flat ASAP7 hard macro that equalizes and detects the
upstream bursts of one 50G-PON OLT port. The OLT SoC places eight of them,
one per port. Each instance has one clock, one reset, the sample, decision,
packet and response channels of the interface document (Kainji-EQ
interface), and 16 scan chains.

Every figure names the run that produced it. These notes describe
release 1.6, built by run r24 with the flow of commit 18eaa40 and signed
off (SIGNOFF PASS, with every own check passing). Release 1.6 has release
1.4's netlist, with the ``SOFT`` register at 0x02 (interface document,
Registers) and the mended burst-present and order checks, in release
1.5's die. The macros, the power grid and the pins of the west, east and
north edges are release 1.5's. On the south edge ``clk`` keeps its place,
and ``rst_n``, ``scan_en`` and the 32 scan pins are placed so that every
pin is at least one pin pitch from ``clk`` and from every other pin on its
layer; the scan pins lie below the ends of the chains, which are stitched
by location. Its LEF gives ``clk`` as ``USE SIGNAL``.

Outline and pins
----------------

The block is a LEF macro of class BLOCK with its origin at the lower-left
corner of the die. The die is fixed at 198.612 x 131.76 um, and the core
is inset by 2.16 um on every side.

=============================  ==============================  =========
Figure                         Value                           Source
=============================  ==============================  =========
die, as floorplanned           198.612 x 131.76 um             floorplan
die, in the LEF                198.612 x 131.76 um             run r24
signal pins                    301                             run r24
=============================  ==============================  =========

Each channel has its own edge. The spans below run from the first to the
last pin centre in the run r24 LEF, which gives the exact pin positions.
Every two pins on the same layer are at least 0.24 um apart, centre to
centre, ``clk`` included; ``flow/check_views.py`` holds the LEF to that.

==========================  ======  =====  ==============================
Pins                        Edge    Layer  Span along the edge (run r24)
==========================  ======  =====  ==============================
``smp_*``                   west    M4     y = 54.25 to 77.29 um
``dec_*``                   east    M4     y = 54.01 to 77.53 um
``pkt_*``, ``rsp_*``        north   M5     x = 111.61 to 128.17 um
``clk``                     south   M5     x = 99.324 um
``rst_n``, ``scan_en``      south   M5     x = 96.972 and 99.612 um
``scan_in``, ``scan_out``   south   M5     x = 7.98 to 194.22 um
==========================  ======  =====  ==============================

The packet and response pins lie east of the delay line and west of the tap
store. ``clk`` sits on the M5 track nearest the middle of the south edge,
0.02 um east of it. The nearest pins on either side of it are ``scan_en``,
0.288 um east, and ``scan_out[7]``, 1.872 um west.

The LEF of run r24 obstructs M1 to M9 and the LVT and SLVT implant layers
over the whole outline, so the SoC routes no signal across the block and
reaches it only at its pins. The block routes its own signals on M7 and
below and keeps M8 and M9 for the power grid.

Power
-----

The standard-cell rails on M1 and M2 climb through via stacks two cuts wide
to a grid on M8 and M9, and the macros' M4 supply pins join the same grid.
The block's ``VDD`` and ``VSS`` pins are its vertical M9 straps.

The M9 straps are 1.95 um wide at a pitch of 5.9 um per net, placed so
that a ``VDD`` strap straddles the channel-side edge of each delay-line
macro and a ``VSS`` strap its outer edge. The macros keep a halo of only
0.2 um at their sides, so the core M8 straps (0.14 um) run to within 0.2 um
of the macro edge and meet the macros' own M8 on those straddling straps.
Each macro has an M8 strap of 0.30 um over every M4 supply pin, joined to
the pin by stacks of single cuts every 0.384 um, with the kit's ``VIA56``
between M5 and M6.

====================================  ========================  ========================
Grid                                  Run r10 (release 1.0)     Runs r13 to r24 (1.1 to 1.6)
====================================  ========================  ========================
M9 straps, per net                    1.6 um every 5.4 um       1.95 um every 5.9 um
M9 straps in the LEF, per net         36                        33
core M8                               0.08 um                   0.14 um
macro M8 over each M4 supply pin      0.24 um                   0.30 um
macro halo                            2 um on every side        2 um above and below, 0.2 um at the sides
complete stacks per M4 supply pin     one, at the macro middle  one every 0.384 um
====================================  ========================  ========================

In run r10 pdngen placed its own M5-M6 via only once a pin, at the middle
of the macro, so each pin's current ran along M4 to that one stack.

The SoC feeds each instance from its bump array. The pads form a
checkerboard of ``VDD`` and ``VSS`` on a 40 um pitch, each pad 20 um
square, and every pad lands on every M9 strap of its own net that lies
under it. Pad (i, j) has its centre at (x0 + 40 i, y0 + 40 j) um from the
block origin and belongs to the net of pad (0, 0) when i + j is even and to
the other net otherwise. Every figure of the array is in the table below,
whose array figures are those of ``flow/power_sources.py``.

.. list-table:: SoC pad array over one instance
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Source
   * - pad pitch
     - 40 um
     - SoC bump array
   * - pad size
     - 20 x 20 um
     - SoC bump array
   * - x0, centre of pad (0, 0) from the block origin
     - 9.16 um
     - ``flow/power_sources.py``
   * - y0, centre of pad (0, 0) from the block origin
     - 25.88 um
     - ``flow/power_sources.py``
   * - columns x rows over the block
     - 5 x 3 (8 VDD, 7 VSS pads)
     - ``flow/power_sources.py``
   * - net of pad (0, 0)
     - VDD
     - ``flow/power_sources.py``
   * - M9 straps under each pad, per net
     - 3 or 4 (28 VDD and 26 VSS sources in runs r13 to r24, 30 and 28 in run r10)
     - ``flow/power_sources.py``

The static drop budget is 3% of the supply on each rail at TT with the
``workload`` bench activity. Fed from the pad array above, run r24 dropped
1.47% (10.3 mV) on ``VDD``, at the clock buffer of an SRAM macro at
(79.6, 119.1) um, and 1.47% (10.3 mV) on ``VSS``, at a clock buffer at
(83.0, 13.0) um. Run r24 estimates the power of one instance at 83.0 mW,
so the eight instances draw about 664 mW (see the estimates below).

Clock
-----

``clk`` runs at 1.0 GHz (1000 ps) in mission mode and at 100 MHz during
scan shift. The block builds its own tree from the pin. The Liberty views
state the tree as the shortest and longest path from ``clk`` to a register
clock pin, and the clock check gives the mean and the latest arrival over
the 11,058 flop clock pins. The port budgets below count from the mean
arrival at the registers, for which the check's mean stands in.

=======  ==============  =============  ============  ============  ================
Corner   Tree path,      Tree path,     Flop mean     Flop latest   ``clk`` pin
         shortest (ps)   longest (ps)   (ps)          (ps)          (fF)
=======  ==============  =============  ============  ============  ================
SS       226.8           320.2          327.8         351.7         13.73
TT       170.8           239.7          242.4         259.6         13.91
FF       138.6           194.5          193.2         208.4         14.19
=======  ==============  =============  ============  ============  ================

Tree paths (rising edge) and pin capacitance are those of the run r24
Liberty views, and the flop arrivals are from the clock check of run r24.
The clock check drives ``clk`` through the ``BUFx4_ASAP7_75t_L`` of the
port budgets, which the Liberty views leave out. The specification limits
the latest clock pin to 400 ps at SS, and the check measured 351.7 ps there
(run r24). The 371 port registers lie within 18.7 ps of the mean at SS
(limit 50 ps, run r24). The SoC should bring the clock of the flops that
talk to the block to about the ``clk`` pin arrival plus the mean, so that
the budgets below hold as written.

Reset
-----

``rst_n`` is active low and passes a two-flop synchronizer inside the
block, so both its assertion and its release take effect on clock edges and
the clock must run throughout reset. ``rst_n`` must stay low for at least 4
clock cycles. Its only timing requirement is a wire of at most 1000 ps from
the pin to the synchronizer's first flop, and it has no hold check. The two
synchronizer flops are not scan flops.

Counting the clocks after reset ends from 0:

=========================================================  ===========================
Event                                                      When
=========================================================  ===========================
block enters reset                                         second rising edge with
                                                           ``rst_n`` sampled low
block leaves reset                                         second rising edge with
                                                           ``rst_n`` sampled high
first sample transfer (word 0)                             edge that ends clock 0
tap-store initialization, ``pkt_ready`` low                clocks 0 to 255
``pkt_ready`` can rise                                     clock 256
decisions defined by the specification                     from ``dec_valid`` pulse 282
=========================================================  ===========================

The initialization sets every ONU's tap-store word to the default taps, so
the MAC writes an ONU's own taps only after ``pkt_ready`` has risen. The
delay line and the tap store keep their contents through reset and are not
trusted afterwards.

Time base and latency
---------------------

The block counts time in advancing cycles, the clock cycles in which it
takes a sample word. Its 24-bit time base ``T`` restarts at 0 with reset
and counts sample transfers, so word ``w`` is the ``w``-th transfer after
reset. The MAC keeps the same count by counting ``dec_valid`` pulses from
reset, and can read ``T`` from the ``TIME`` register. Burst announcements
name their start word on this time base.

The decisions and soft values of word ``w`` leave with ``dec_valid`` pulse
``w + 280``, a latency of exactly 281 advancing cycles whatever the gaps in
``smp_valid``. Every bench run measured 281 with a spread of 0 (run r24).
Ranging relies on this constant, so the SoC's own paths from the ADC
gearbox to ``smp_data`` and from the decision ports to the FEC must keep a
constant latency as well.

Port budgets
------------

In mission mode each port has a share of the 1000 ps cycle, counted from
the mean clock arrival at the block's registers. An input budget is the time
after that edge by which the SoC must have the data at the pin. An output
budget is the time before the next edge that the block leaves to the SoC.
Every minimum is 0 ps.

==========================================================  =========  ===========
Ports                                                       Direction  Budget (ps)
==========================================================  =========  ===========
``smp_valid``, ``smp_data``                                 in         400
``dec_*``                                                   out        450
``pkt_valid``, ``pkt_data``, ``pkt_last``, ``rsp_ready``    in         550
``pkt_ready``, ``rsp_valid``, ``rsp_data``, ``rsp_last``    out        550
``scan_en``, ``scan_in``                                    in         400
``scan_out``                                                out        400
==========================================================  =========  ===========

The block was closed with a ``BUFx4_ASAP7_75t_L`` driving every input and a
load of 5 fF on every port, 30 ps of setup and 8 ps of hold uncertainty, and
5% on-chip variation. The SRAM macros get 10% instead, on their
clock-to-output delays and on their setup and hold times. In the shift mode
the period is 10 ns and every port budget is 4000 ps. ``scan_en`` is held
low in mission mode, where it also holds the clock gates' test enable low.

Scan
----

Every flop except the two of the reset synchronizer is a scan flop, 11,056
in run r24, in 16 chains of 691 flops from ``scan_in[i]`` to
``scan_out[i]``. Both ends of every chain lie on the south edge. While
``scan_en`` is high every clock gate passes the clock, and the SRAM macros
neither read nor write, so shift leaves the delay line and the tap store as
they were.

The scan flop has only an inverted output, so a bit leaves a chain of odd
length inverted, which is every chain of release 1.6. The shift simulation
passed all 16 chains on the routed netlist (run r24, 1,482 cycles). Only
the shift has been verified, and no capture patterns or fault coverage
exist yet.

Hand-off views
--------------

``make views`` writes every view except the GDS from the routed database
``build/kainji_eq/final.odb``, one OpenROAD session a view, and
``flow/check_views.py`` holds the netlist and the Liberty pins to the LEF
and the LEF's pins to the pin spacing.
``make views-release`` copies the LEF and the three Liberty views into
``views/``. The run r24 views passed that check, and sign-off found the
released views equal to those built from its database.

=============  ========================  ===================================================
View           File                      Written from
=============  ========================  ===================================================
GDS            ``final.gds``             DEF of ``final.odb``, merged in KLayout with the
                                         kit's LVT and SLVT cell layouts
LEF            ``kainji_eq.lef``         abstract of ``final.odb``, the same at every corner
Liberty SS     ``kainji_eq_SS.lib``      ``final.odb`` and the SPEF, SS cells (0.63 V, 100 C)
Liberty TT     ``kainji_eq_TT.lib``      ``final.odb`` and the SPEF, TT cells (0.70 V, 25 C)
Liberty FF     ``kainji_eq_FF.lib``      ``final.odb`` and the SPEF, FF cells (0.77 V, 0 C)
netlist        ``kainji_eq.v``           ``final.odb``, without taps, fill and decaps
SPEF           ``kainji_eq.spef``        ``final.odb``, one extraction with the kit's rules
SDC            ``kainji_eq.sdc``         mission-mode constraints on ``final.odb`` and the
                                         SPEF, SS and FF cells
=============  ========================  ===================================================

The Liberty views are timing models of the mission mode with propagated
clocks. Each was written in a session that read only its own corner's
cells, with the input driver left out, so that the SoC's own driver is not
counted twice. One SPEF serves every corner, because the kit has one set of
extraction rules. The SDC names the register whose clock arrival is nearest
the mean as the reference of every port budget, and needs no other file.

The SRAM macros (one ``fakeram_256x64``, four ``fakeregfile_128x64``) are
empty cells in the GDS under their own names. The SoC must merge their
layouts, and it takes their LEF and Liberty from the ASAP7 platform.

Estimates
---------

The two SRAM macros have a typical timing view only, and their power is a
stand-in of 2.5 mW per ``fakeregfile_128x64`` and 0.5 mW per
``fakeram_256x64``. These figures rest on them and are estimates:

* Every timing arc into or out of a macro at SS and FF. The block covers
  them with 10% variation instead of 5%. The macros' clock-to-output delays
  are taken 10% longer for setup and 10% shorter for hold, and their setup
  and hold times 10% longer (55 ps for the typical view's 50). The SS and
  FF Liberty views carry them wherever a path reaches the delay line or the tap store.
* The power of 83.0 mW (run r24). It also leaves out glitch power, because
  the activity comes from a run without cell delays.
* The IR drop, whose worst node lies at an SRAM macro's clock buffer.

Sign-off
--------

Run r24 ended SIGNOFF PASS with 29 checks passing; ``frozen``,
``antenna``, ``levels``, ``faults`` and ``record`` did not apply, and
every own check passed. Its thinnest figures:

=====================================  ==================================  ==================
Item                                   Measured (run r24)                  Limit
=====================================  ==================================  ==================
setup slack at SS                      +9.3 ps in ``func``                 0
hold slack at FF                       +7.1 ps, both modes                 0
static IR drop                         1.47% on ``VDD``, 1.47% on ``VSS``  3%
clock slew at TT                       50.0 ps                             60 ps
flop skew (own check)                  47.5 ps at SS, 34.6 at TT,          60 ps
                                       29.2 at FF
macro lead at SS (own check)           3.2 to 64.4 ps                      -30 to 70 ps
pin spacing, one layer (own check)     0.24 um; 0.288 um from ``clk``      at least 0.24 um
=====================================  ==================================  ==================

Hold inside the block has 7.1 ps to spare at FF, after 8 ps of hold
uncertainty, on the scan input of a flop of ``u_mlse.u_block`` that the ECO
stage put behind a clock buffer to bring its early leaf in line with the
rest. Setup at SS has 9.3 ps, on an add-compare-select path from
``u_mlse.g_stage[1]`` to ``u_mlse.g_stage[2]``. A flat
timing of the SoC with this block's netlist and SPEF can read hold a few
picoseconds worse than the block alone. The block's ECO stage mends every
endpoint under 10 ps on its own extracted wires before its last route, to
leave room for that.

Some checks were limited by the kit or left parts out:

* The kit has no antenna rules, so antenna was not checked.
* The kit has no LVS deck. Metal and vias of the GDS were traced to the
  cells' pins, and no device was extracted.
* The DRC deck ran on 56 of the die's 280 windows, and 36,428 markers in 17
  rules that stock blocks break as well were not judged (run r24).
* Equivalence with the RTL was checked with ``scan_en`` low only, and in
  the ``rtl`` check 4 of 34,214 compare points rest on 20,000 random
  cycles (run r24).
