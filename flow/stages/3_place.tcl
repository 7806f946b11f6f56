source [file dirname [info script]]/../lib/common.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/report.tcl

load_stage 3_1_place_global
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# slew, load and fanout
estimate_parasitics -placement
repair_design

# scan enable tree
buffer_scan_enable $scan_enable_fanout

# legal placement
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_place
save_stage 3_place 1
