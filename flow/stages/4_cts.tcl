source [file dirname [info script]]/../lib/common.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/clock.tcl
source $flow_dir/lib/report.tcl

load_stage 3_place $timing_corners
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# clock tree
source $flow_dir/$level/clock.tcl

# Port budgets count from the mean arrival at the registers once the tree
# stands, so the SDC is read again with the tree built.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree 4_cts_tree

# setup, then hold with a margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# legal placement
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts
save_stage 4_cts 1
