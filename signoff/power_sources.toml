# Written by flow/power_sources.py from the power grid: one SoC connection point per
# rail on a 40 um grid, each on the nearest wide M9 strap of its net.
[power]
sources.VDD = [["M9", 39.009, 26.960], ["M9", 39.009, 66.960], ["M9", 39.009, 106.960], ["M9", 79.260, 26.960], ["M9", 79.260, 66.960], ["M9", 79.260, 106.960], ["M9", 119.009, 26.960], ["M9", 119.009, 66.960], ["M9", 119.009, 106.960], ["M9", 159.300, 26.960], ["M9", 159.300, 66.960], ["M9", 159.300, 106.960]]
sources.VSS = [["M9", 39.240, 26.960], ["M9", 39.240, 66.960], ["M9", 39.240, 106.960], ["M9", 79.009, 26.960], ["M9", 79.009, 66.960], ["M9", 79.009, 106.960], ["M9", 119.280, 26.960], ["M9", 119.280, 66.960], ["M9", 119.280, 106.960], ["M9", 159.009, 26.960], ["M9", 159.009, 66.960], ["M9", 159.009, 106.960]]
