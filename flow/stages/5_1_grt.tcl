source [file dirname [info script]]/../lib/common.tcl
source $flow_dir/lib/report.tcl

set ::clock_tree_built 1
load_stage 4_cts $timing_corners
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
if {[info exists layer_adjustments]} {
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# global route
route_globally 5_1_grt_first
estimate_parasitics -global_routing
read_port_budgets
report_stage 5_1_grt_first

# repair on the routed wires
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# The repaired placement is routed again in full, so that the saved guides
# and the reported overflow belong to it.
route_globally 5_1_grt
estimate_parasitics -global_routing
report_stage 5_1_grt
save_stage 5_1_grt 1
