source [file dirname [info script]]/../lib/common.tcl
source $flow_dir/lib/scan.tcl

load_stage 2_floorplan
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# port buffers
# Partition pins are reached by wires that the level does not see, so each
# port gets a buffer of its own. They are added ahead of placement, because
# placed at their pins afterwards they crowded the slice's bank channels.
# Feedthrough nets of the top are marked dont_touch in the floorplan and
# stay bare.
buffer_ports -inputs -outputs

# first placement
global_placement -timing_driven -density $place_density

# scan chains by location
stitch_scan_chains $scan_chains $scan_chain_limit

# placement with the chains
global_placement -timing_driven -incremental -density $place_density

save_stage 3_1_place_global
