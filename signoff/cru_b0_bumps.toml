# Generated: the bump sites that the B0 top's floorplan writes to build/cru_b0/bumps.toml
# (flow/lib/power.tcl, write_bump_sources), copied here so that the sign-off
# configuration reads without a layout. CI compares the two.
[power]
sources.VDD = [["M9", 20.308, 1.368], ["M9", 20.308, 51.368], ["M9", 20.308, 101.368], ["M9", 20.308, 151.368], ["M9", 20.308, 201.368], ["M9", 20.308, 251.368], ["M9", 20.308, 301.368], ["M9", 20.308, 351.368], ["M9", 20.308, 401.368], ["M9", 70.308, 1.368], ["M9", 70.308, 51.368], ["M9", 70.308, 101.368], ["M9", 70.308, 151.368], ["M9", 70.308, 201.368], ["M9", 70.308, 251.368], ["M9", 70.308, 301.368], ["M9", 70.308, 351.368], ["M9", 70.308, 401.368], ["M9", 120.308, 1.368], ["M9", 120.308, 51.368], ["M9", 120.308, 101.368], ["M9", 120.308, 151.368], ["M9", 120.308, 201.368], ["M9", 120.308, 251.368], ["M9", 120.308, 301.368], ["M9", 120.308, 351.368], ["M9", 120.308, 401.368], ["M9", 170.308, 1.368], ["M9", 170.308, 51.368], ["M9", 170.308, 101.368], ["M9", 170.308, 151.368], ["M9", 170.308, 201.368], ["M9", 170.308, 251.368], ["M9", 170.308, 301.368], ["M9", 170.308, 351.368], ["M9", 170.308, 401.368], ["M9", 220.308, 1.368], ["M9", 220.308, 51.368], ["M9", 220.308, 101.368], ["M9", 220.308, 151.368], ["M9", 220.308, 201.368], ["M9", 220.308, 251.368], ["M9", 220.308, 301.368], ["M9", 220.308, 351.368], ["M9", 220.308, 401.368], ["M9", 270.308, 1.368], ["M9", 270.308, 51.368], ["M9", 270.308, 101.368], ["M9", 270.308, 151.368], ["M9", 270.308, 201.368], ["M9", 270.308, 251.368], ["M9", 270.308, 301.368], ["M9", 270.308, 351.368], ["M9", 270.308, 401.368]]
sources.VSS = [["M9", 45.308, 26.368], ["M9", 45.308, 76.368], ["M9", 45.308, 126.368], ["M9", 45.308, 176.368], ["M9", 45.308, 226.368], ["M9", 45.308, 276.368], ["M9", 45.308, 326.368], ["M9", 45.308, 376.368], ["M9", 45.308, 426.368], ["M9", 95.308, 26.368], ["M9", 95.308, 76.368], ["M9", 95.308, 126.368], ["M9", 95.308, 176.368], ["M9", 95.308, 226.368], ["M9", 95.308, 276.368], ["M9", 95.308, 326.368], ["M9", 95.308, 376.368], ["M9", 95.308, 426.368], ["M9", 145.308, 26.368], ["M9", 145.308, 76.368], ["M9", 145.308, 126.368], ["M9", 145.308, 176.368], ["M9", 145.308, 226.368], ["M9", 145.308, 276.368], ["M9", 145.308, 326.368], ["M9", 145.308, 376.368], ["M9", 145.308, 426.368], ["M9", 195.308, 26.368], ["M9", 195.308, 76.368], ["M9", 195.308, 126.368], ["M9", 195.308, 176.368], ["M9", 195.308, 226.368], ["M9", 195.308, 276.368], ["M9", 195.308, 326.368], ["M9", 195.308, 376.368], ["M9", 195.308, 426.368], ["M9", 245.308, 26.368], ["M9", 245.308, 76.368], ["M9", 245.308, 126.368], ["M9", 245.308, 176.368], ["M9", 245.308, 226.368], ["M9", 245.308, 276.368], ["M9", 245.308, 326.368], ["M9", 245.308, 376.368], ["M9", 245.308, 426.368]]
