R05: first detailed route
=========================

The global-route database of tree d (run r04, commit 5afb172) went to
``detailed_route`` on M2 to M7 with 12 threads and the router's default of
64 passes. Pin access took 8 minutes and the first pass 25. The markers
then fell quickly and stopped falling:

======  ==================  =========
Pass    Kind                Markers
======  ==================  =========
0       optimization        19,440
1       optimization        2,720
2       optimization        1,893
3       optimization        74
4       guides tiles        37
8       stubborn tiles      13
21      stubborn tiles      11
36      stubborn tiles      10
47      guides tiles        11
======  ==================  =========

The run was stopped in pass 48, about 2 hours 35 minutes after it started, because
the last passes took up to seven minutes each and no database is written
before the router returns. Memory peaked at 30.3 GB. After pass 2 the wires
were 388 mm long (129 mm on M2, 152 mm on M3, 88 mm on M4, under 10 mm on
each of M5 to M7) with 794,449 vias.

The markers that stayed were metal spacing and shorts between signal wires
and VDD or VSS on M5 and M6, over the two north delay-line macros
(x 71 to 79 um and 104 to 107 um, y 110 to 126 um)::

    violation type: Metal Spacing
        srcs: net:VSS net:net4098
        bbox = (106.5350, 125.8830) - (106.9850, 125.9520) on Layer M6
    violation type: Metal Spacing
        srcs: net:_012525_ net:VSS
        bbox = (75.1920, 112.0590) - (75.2250, 112.1170) on Layer M5

The macro grid joins each macro's M4 supply pins to M9 with stacked vias,
which leaves landing pads on M5 to M8 over the macro. Signal wires that
cross the macros on M5 and M6 have to weave between those pads, and a few
never found room. The router now stops after pass 3, where the markers were
74, and the remaining ones are the next work: either keep signal wires off
M5 and M6 over the macros, or join the macro pins to the core grid with
fewer stacks.
