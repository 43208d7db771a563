R08: clean route and sign-off with two open checks
==================================================

The global-route database of run r07 was routed again with the router's
limit raised from five passes to eleven (``-droute_end_iter 10``, 10
threads, commit 389de35). The first five passes matched r07 marker for
marker (18,503, 2,085, 1,150, 17, 1); the sixth left 1 and the seventh 0,
so the router stopped there. It took 72 minutes and 30.4 GB. The ECO stage
found no setup or hold violation and copied ``route.odb`` to
``final.odb``. The stream check found the GDS equal to the DEF (920,702
vias, 193,189 cells).

Sign-off
--------

``make signoff`` (``-j 14``) gave::

    SIGNOFF OPEN kainji_eq (not signed off): 27 passed; open: ir, clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Both open checks fail only on rows of ``signoff/pending``. The same
configuration was then run with ``--record``, which wrote the figures to
``runs/signoff.csv``.

==================  ===================  ==========================================
Check               r06                  r08
==================  ===================  ==========================================
slack               hold -2.4 ps (FF)    setup +13.8 ps (SS), hold +3.3 ps (FF)
clocks              slew 76.1 ps         slew 45.7 ps; port skew 51.0 ps at SS
routing             37 markers           0 markers, no open or short
drc                 V6 3,489, M8 2       pass
lvs                 4 shorts             pass
ir                  6.88%, 6.83%         4.59% (VDD), 4.67% (VSS)
rtl                 157 registers        pass, 3 of 34,076 points on random
                    differ               cycles
cells               83,386               83,592
wire                388 mm               395 mm, 793,912 vias
power               82.0 mW              82.0 mW
==================  ===================  ==========================================

In the IR analysis the worst node is the south-east delay-line macro. The
worst standard cell drops 21.1 mV (3.0%) on VDD and 16.3 mV (2.3%) on VSS,
and the average is 8.1 mV (1.2%).

The port-skew miss is ``u_ffe.g_lane[9].u_lane.partial_sum[12]``, the
first flop of scan chain 5, which ``scan_in[5]`` makes a port register. It
is clocked at 337.7 ps at SS against a mean of 286.6 ps over the 371 port
registers.

Own checks
----------

The scan shift simulation passed 16 chains (1,478 cycles) on the routed
netlist, the four-state run passed, 10,906 of 11,012 flops are gated
(99.04%) and 766 of 83,592 cells are SLVT (0.92%), and every floorplan and
chain item passed. The clock check passed the tree and insertion (348.2 ps
at SS) and failed skew at each corner: 116.6, 80.5 and 63.5 ps at SS, TT and
FF. The earliest pin is the tap store's clock, hung on an early leaf on
purpose. ``make views`` built the LEF, the netlist, the SPEF, the SDC and a
Liberty view per corner from ``final.odb``, and ``flow/check_views.py``
passed them.

Next
----

* Port skew: choose the chain ends among flops of typical clock arrival,
  or hang the port registers on leaves near the mean after the tree.
* Skew: bring the macro pins and the gated branches closer to the flops'
  mean, and weigh that against the macros' input hold.
* IR: most of the drop lies within a few microns of the twelve single-point
  connections per rail. A connection that lands on several straps, as a bump
  pad does, would spread it.
* The ECO stage's repair path has not run to the end.
