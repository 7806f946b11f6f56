source [file dirname [info script]]/../lib/common.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/report.tcl

load_stage 3_1_place_global
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# slew, load and fanout
estimate_parasitics -placement
repair_design

# Nets across the partitions can only run above them on the top layer, which
# the placement estimate prices as an average wire, so such a level is
# buffered again on its global routes.
if {$repair_on_global_routes} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  repair_design
}
repair_timing -setup

# scan enable tree
buffer_scan_enable $scan_enable_fanout

# legal placement
detailed_placement
improve_placement
check_placement -verbose

if {$repair_on_global_routes} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_stage 3_place
save_stage 3_place 1
