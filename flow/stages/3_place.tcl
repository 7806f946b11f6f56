source [file dirname [info script]]/../lib/common.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/report.tcl
source $flow_dir/lib/repair.tcl

load_stage 3_1_place_global
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# slew, load and fanout
estimate_parasitics -placement
repair_design

# setup
repair_timing -setup

# scan enable tree
buffer_scan_enable $scan_enable_fanout

# Nets across the partitions can only run above them on the top layer, which
# the placement estimate prices as an average wire, so such a level is
# buffered again on its global routes. Buffers that land over a partition
# are moved off it by legalization, so the repair keeps a slew margin for
# the longer wire and is repeated on the new routes.
for {set round 0} {$round < $global_route_repairs} {incr round} {
  detailed_placement
  global_route -allow_congestion
  estimate_parasitics -global_routing
  repair_design -slew_margin $global_route_slew_margin
}

# legal placement
detailed_placement
improve_placement

# Drivers of the nets still over their slew limit are upsized, and again
# on the new routes, until a round finds none.
for {set round 0} {$round < $global_route_repairs} {incr round} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  if {[upsize_slew_drivers] == 0} {
    break
  }
  detailed_placement
}
check_placement -verbose

if {$global_route_repairs} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
report_stage 3_place
save_stage 3_place 1
