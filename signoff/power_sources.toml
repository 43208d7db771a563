# Written by flow/power_sources.py from the power grid: one SoC connection point per
# rail on a 40 um grid, each on the nearest M9 strap of its net.
[power]
sources.VDD = [["M9", 36.340, 24.800], ["M9", 36.340, 64.800], ["M9", 36.340, 104.800], ["M9", 76.039, 24.800], ["M9", 76.039, 64.800], ["M9", 76.039, 104.800], ["M9", 115.700, 24.800], ["M9", 115.700, 64.800], ["M9", 115.700, 104.800], ["M9", 156.039, 24.800], ["M9", 156.039, 64.800], ["M9", 156.039, 104.800]]
sources.VSS = [["M9", 36.039, 24.800], ["M9", 36.039, 64.800], ["M9", 36.039, 104.800], ["M9", 76.360, 24.800], ["M9", 76.360, 64.800], ["M9", 76.360, 104.800], ["M9", 116.039, 24.800], ["M9", 116.039, 64.800], ["M9", 116.039, 104.800], ["M9", 155.720, 24.800], ["M9", 155.720, 64.800], ["M9", 155.720, 104.800]]
