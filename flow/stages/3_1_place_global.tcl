source [file dirname [info script]]/../lib/common.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/lib/ports.tcl

load_stage 2_floorplan
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# port buffers
# Partition pins are reached by wires that the level does not see, so each
# port gets a buffer of its own. They are added ahead of placement, because
# placed at their pins afterwards they crowded the slice's bank channels.
# At the top, a buffer between a die pin and a partition pin is placed in
# the margin between the two. Left to choose, buffer_ports took the SLVT
# BUFx3 for every port, and the top's cells were 35.4% SLVT, against 25%.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
place_partition_port_buffers $port_buffer_window

# first placement
global_placement -timing_driven -density $place_density

# scan chains by location
stitch_scan_chains $scan_chains $scan_chain_limit

# placement with the chains
global_placement -timing_driven -incremental -density $place_density

# spare cells of a B0 level
if {[info exists spare_islands]} {
  source $flow_dir/lib/spare.tcl
  place_spare_islands $spare_islands
}

save_stage 3_1_place_global
