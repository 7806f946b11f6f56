source [file dirname [info script]]/../lib/common.tcl
source $flow_dir/lib/report.tcl

# Detailed routing starts only from a global route without overflow, or
# with the few edges that a level allows.
set routing [open $build_dir/reports/5_1_grt.routing]
set overflow ""
foreach line [split [read $routing] \n] {
  regexp {^overflow (\d+)$} $line -> overflow
}
close $routing
if {$overflow eq ""} {
  error "no overflow in $build_dir/reports/5_1_grt.routing"
}
if {![info exists overflow_allowed]} {
  set overflow_allowed 0
}
if {$overflow > $overflow_allowed} {
  error "the global route has an overflow of $overflow, so detailed routing is not started"
}

set ::clock_tree_built 1
load_stage 5_1_grt $timing_corners
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed route
regexp {^(M\d+)-(M\d+)$} $signal_layers -> bottom_layer top_layer
set route_drc_file $build_dir/reports/5_2_route_drc.rpt
detailed_route -output_drc $route_drc_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
report_route_drc 5_2_route_router $route_drc_file

# The router leaves violations among cells and supplies out of its count,
# so the whole layout is checked again.
set check_drc_file $build_dir/reports/5_2_route_check_drc.rpt
drt::check_drc -output_file $check_drc_file
report_route_drc 5_2_route_check $check_drc_file

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_port_budgets
report_stage 5_2_route
save_stage 5_2_route 1
