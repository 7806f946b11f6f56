source [file dirname [info script]]/../lib/common.tcl

# The views are written from the routed layout, with the clock tree's
# latency in them, and from the SDC without its driving cells, because the
# timing model would count the port driver into every arc. Each corner is
# written in a session of its own, since with several loaded every view
# gets the slow corner's clock-to-output.
set corner $::env(CORNER)
set ::skip_port_drivers 1
set ::clock_tree_built 1
read_libraries $corner
read_db $build_dir/6_final.odb
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

file mkdir $build_dir/views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/views/$design.$corner.lib
