source [file dirname [info script]]/../lib/common.tcl
source $flow_dir/lib/scan.tcl

load_stage 2_floorplan
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement
global_placement -timing_driven -density $place_density

# scan chains by location
stitch_scan_chains $scan_chains $scan_chain_limit

# placement with the chains
global_placement -timing_driven -incremental -density $place_density

save_stage 3_1_place_global
