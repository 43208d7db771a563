# Written by flow/power_sources.py from the power grid: one SoC connection point per
# rail on a 40 um grid, each on the nearest M9 strap of its net.
[power]
sources.VDD = [["M9", 39.063, 26.960], ["M9", 39.063, 66.960], ["M9", 39.063, 106.960], ["M9", 79.260, 26.960], ["M9", 79.260, 66.960], ["M9", 79.260, 106.960], ["M9", 119.180, 26.960], ["M9", 119.180, 66.960], ["M9", 119.180, 106.960], ["M9", 158.620, 26.960], ["M9", 158.620, 66.960], ["M9", 158.620, 106.960]]
sources.VSS = [["M9", 39.240, 26.960], ["M9", 39.240, 66.960], ["M9", 39.240, 106.960], ["M9", 78.840, 26.960], ["M9", 78.840, 66.960], ["M9", 78.840, 106.960], ["M9", 118.600, 26.960], ["M9", 118.600, 66.960], ["M9", 118.600, 106.960], ["M9", 159.063, 26.960], ["M9", 159.063, 66.960], ["M9", 159.063, 106.960]]
