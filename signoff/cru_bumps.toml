# Generated: the bump sites that the top's floorplan writes to build/cru/bumps.toml
# (flow/lib/power.tcl, write_bump_sources), copied here so that the sign-off
# configuration reads without a layout. CI compares the two.
[power]
sources.VDD = [["M9", 20.308, 19.992], ["M9", 20.308, 69.992], ["M9", 20.308, 119.992], ["M9", 20.308, 169.992], ["M9", 20.308, 219.992], ["M9", 20.308, 269.992], ["M9", 20.308, 319.992], ["M9", 20.308, 369.992], ["M9", 20.308, 419.992], ["M9", 70.308, 19.992], ["M9", 70.308, 69.992], ["M9", 70.308, 119.992], ["M9", 70.308, 169.992], ["M9", 70.308, 219.992], ["M9", 70.308, 269.992], ["M9", 70.308, 319.992], ["M9", 70.308, 369.992], ["M9", 70.308, 419.992], ["M9", 120.308, 19.992], ["M9", 120.308, 69.992], ["M9", 120.308, 119.992], ["M9", 120.308, 169.992], ["M9", 120.308, 219.992], ["M9", 120.308, 269.992], ["M9", 120.308, 319.992], ["M9", 120.308, 369.992], ["M9", 120.308, 419.992], ["M9", 170.308, 19.992], ["M9", 170.308, 69.992], ["M9", 170.308, 119.992], ["M9", 170.308, 169.992], ["M9", 170.308, 219.992], ["M9", 170.308, 269.992], ["M9", 170.308, 319.992], ["M9", 170.308, 369.992], ["M9", 170.308, 419.992], ["M9", 220.308, 19.992], ["M9", 220.308, 69.992], ["M9", 220.308, 119.992], ["M9", 220.308, 169.992], ["M9", 220.308, 219.992], ["M9", 220.308, 269.992], ["M9", 220.308, 319.992], ["M9", 220.308, 369.992], ["M9", 220.308, 419.992], ["M9", 270.308, 19.992], ["M9", 270.308, 69.992], ["M9", 270.308, 119.992], ["M9", 270.308, 169.992], ["M9", 270.308, 219.992], ["M9", 270.308, 269.992], ["M9", 270.308, 319.992], ["M9", 270.308, 369.992], ["M9", 270.308, 419.992]]
sources.VSS = [["M9", 45.308, 44.992], ["M9", 45.308, 94.992], ["M9", 45.308, 144.992], ["M9", 45.308, 194.992], ["M9", 45.308, 244.992], ["M9", 45.308, 294.992], ["M9", 45.308, 344.992], ["M9", 45.308, 394.992], ["M9", 45.308, 444.992], ["M9", 95.308, 44.992], ["M9", 95.308, 94.992], ["M9", 95.308, 144.992], ["M9", 95.308, 194.992], ["M9", 95.308, 244.992], ["M9", 95.308, 294.992], ["M9", 95.308, 344.992], ["M9", 95.308, 394.992], ["M9", 95.308, 444.992], ["M9", 145.308, 44.992], ["M9", 145.308, 94.992], ["M9", 145.308, 144.992], ["M9", 145.308, 194.992], ["M9", 145.308, 244.992], ["M9", 145.308, 294.992], ["M9", 145.308, 344.992], ["M9", 145.308, 394.992], ["M9", 145.308, 444.992], ["M9", 195.308, 44.992], ["M9", 195.308, 94.992], ["M9", 195.308, 144.992], ["M9", 195.308, 194.992], ["M9", 195.308, 244.992], ["M9", 195.308, 294.992], ["M9", 195.308, 344.992], ["M9", 195.308, 394.992], ["M9", 195.308, 444.992], ["M9", 245.308, 44.992], ["M9", 245.308, 94.992], ["M9", 245.308, 144.992], ["M9", 245.308, 194.992], ["M9", 245.308, 244.992], ["M9", 245.308, 294.992], ["M9", 245.308, 344.992], ["M9", 245.308, 394.992], ["M9", 245.308, 444.992]]
