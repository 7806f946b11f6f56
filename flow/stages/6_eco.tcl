source [file dirname [info script]]/../lib/common.tcl
source $flow_dir/lib/report.tcl

set ::clock_tree_built 1
load_stage 5_2_route $timing_corners
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
regexp {^(M\d+)-(M\d+)$} $signal_layers -> bottom_layer top_layer

# repairs on the routed layout
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_port_budgets
source $flow_dir/$level/eco.tcl

# whole layout checked again
set check_drc_file $build_dir/reports/6_eco_check_drc.rpt
drt::check_drc -output_file $check_drc_file
report_route_drc 6_eco_check $check_drc_file

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 6_eco
save_stage 6_eco 1
