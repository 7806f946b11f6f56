# Generated: the bump sites that the top's floorplan writes to build/cru/bumps.toml
# (flow/lib/power.tcl, write_bump_sources), copied here so that the sign-off
# configuration reads without a layout. CI compares the two.
[power]
sources.VDD = [["M9", 17.500, 21.048], ["M9", 17.500, 71.048], ["M9", 17.500, 121.048], ["M9", 17.500, 171.048], ["M9", 17.500, 221.048], ["M9", 17.500, 271.048], ["M9", 17.500, 321.048], ["M9", 17.500, 371.048], ["M9", 17.500, 421.048], ["M9", 67.500, 21.048], ["M9", 67.500, 71.048], ["M9", 67.500, 121.048], ["M9", 67.500, 171.048], ["M9", 67.500, 221.048], ["M9", 67.500, 271.048], ["M9", 67.500, 321.048], ["M9", 67.500, 371.048], ["M9", 67.500, 421.048], ["M9", 117.500, 21.048], ["M9", 117.500, 71.048], ["M9", 117.500, 121.048], ["M9", 117.500, 171.048], ["M9", 117.500, 221.048], ["M9", 117.500, 271.048], ["M9", 117.500, 321.048], ["M9", 117.500, 371.048], ["M9", 117.500, 421.048], ["M9", 167.500, 21.048], ["M9", 167.500, 71.048], ["M9", 167.500, 121.048], ["M9", 167.500, 171.048], ["M9", 167.500, 221.048], ["M9", 167.500, 271.048], ["M9", 167.500, 321.048], ["M9", 167.500, 371.048], ["M9", 167.500, 421.048], ["M9", 217.500, 21.048], ["M9", 217.500, 71.048], ["M9", 217.500, 121.048], ["M9", 217.500, 171.048], ["M9", 217.500, 221.048], ["M9", 217.500, 271.048], ["M9", 217.500, 321.048], ["M9", 217.500, 371.048], ["M9", 217.500, 421.048], ["M9", 267.500, 21.048], ["M9", 267.500, 71.048], ["M9", 267.500, 121.048], ["M9", 267.500, 171.048], ["M9", 267.500, 221.048], ["M9", 267.500, 271.048], ["M9", 267.500, 321.048], ["M9", 267.500, 371.048], ["M9", 267.500, 421.048]]
sources.VSS = [["M9", 42.500, 46.048], ["M9", 42.500, 96.048], ["M9", 42.500, 146.048], ["M9", 42.500, 196.048], ["M9", 42.500, 246.048], ["M9", 42.500, 296.048], ["M9", 42.500, 346.048], ["M9", 42.500, 396.048], ["M9", 42.500, 446.048], ["M9", 92.500, 46.048], ["M9", 92.500, 96.048], ["M9", 92.500, 146.048], ["M9", 92.500, 196.048], ["M9", 92.500, 246.048], ["M9", 92.500, 296.048], ["M9", 92.500, 346.048], ["M9", 92.500, 396.048], ["M9", 92.500, 446.048], ["M9", 142.500, 46.048], ["M9", 142.500, 96.048], ["M9", 142.500, 146.048], ["M9", 142.500, 196.048], ["M9", 142.500, 246.048], ["M9", 142.500, 296.048], ["M9", 142.500, 346.048], ["M9", 142.500, 396.048], ["M9", 142.500, 446.048], ["M9", 192.500, 46.048], ["M9", 192.500, 96.048], ["M9", 192.500, 146.048], ["M9", 192.500, 196.048], ["M9", 192.500, 246.048], ["M9", 192.500, 296.048], ["M9", 192.500, 346.048], ["M9", 192.500, 396.048], ["M9", 192.500, 446.048], ["M9", 242.500, 46.048], ["M9", 242.500, 96.048], ["M9", 242.500, 146.048], ["M9", 242.500, 196.048], ["M9", 242.500, 246.048], ["M9", 242.500, 296.048], ["M9", 242.500, 346.048], ["M9", 242.500, 396.048], ["M9", 242.500, 446.048]]
