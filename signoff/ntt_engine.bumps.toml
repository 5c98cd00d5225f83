# Written by scripts/bump_map.py from build/engine/6_final.def, VDD bump at (25, 25) um, M9 straps under 16 um squares
[power]
sources.VDD = [["M9", 26.800, 25.000], ["M9", 26.800, 125.000], ["M9", 26.800, 225.000], ["M9", 26.800, 325.000], ["M9", 80.800, 75.000], ["M9", 70.000, 75.000], ["M9", 80.800, 175.000], ["M9", 70.000, 175.000], ["M9", 80.800, 275.000], ["M9", 70.000, 275.000], ["M9", 124.000, 25.000], ["M9", 124.000, 125.000], ["M9", 124.000, 225.000], ["M9", 124.000, 325.000], ["M9", 178.000, 75.000], ["M9", 167.200, 75.000], ["M9", 178.000, 175.000], ["M9", 167.200, 175.000], ["M9", 178.000, 275.000], ["M9", 167.200, 275.000], ["M9", 232.000, 25.000], ["M9", 221.200, 25.000], ["M9", 232.000, 125.000], ["M9", 221.200, 125.000], ["M9", 232.000, 225.000], ["M9", 221.200, 225.000], ["M9", 232.000, 325.000], ["M9", 221.200, 325.000], ["M9", 275.200, 75.000], ["M9", 275.200, 175.000], ["M9", 275.200, 275.000], ["M9", 329.200, 25.000], ["M9", 318.400, 25.000], ["M9", 329.200, 125.000], ["M9", 318.400, 125.000], ["M9", 329.200, 225.000], ["M9", 318.400, 225.000], ["M9", 329.200, 325.000], ["M9", 318.400, 325.000]]
sources.VSS = [["M9", 23.600, 75.000], ["M9", 23.600, 175.000], ["M9", 23.600, 275.000], ["M9", 77.600, 25.000], ["M9", 77.600, 125.000], ["M9", 77.600, 225.000], ["M9", 77.600, 325.000], ["M9", 131.600, 75.000], ["M9", 120.800, 75.000], ["M9", 131.600, 175.000], ["M9", 120.800, 175.000], ["M9", 131.600, 275.000], ["M9", 120.800, 275.000], ["M9", 174.800, 25.000], ["M9", 174.800, 125.000], ["M9", 174.800, 225.000], ["M9", 174.800, 325.000], ["M9", 228.800, 75.000], ["M9", 218.000, 75.000], ["M9", 228.800, 175.000], ["M9", 218.000, 175.000], ["M9", 228.800, 275.000], ["M9", 218.000, 275.000], ["M9", 282.800, 25.000], ["M9", 272.000, 25.000], ["M9", 282.800, 125.000], ["M9", 272.000, 125.000], ["M9", 282.800, 225.000], ["M9", 272.000, 225.000], ["M9", 282.800, 325.000], ["M9", 272.000, 325.000], ["M9", 326.000, 75.000], ["M9", 326.000, 175.000], ["M9", 326.000, 275.000]]
