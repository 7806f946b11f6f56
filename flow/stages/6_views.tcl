source [file dirname [info script]]/../lib/common.tcl

# The views are written from the SDC without its driving cells, because the
# timing model would count the port driver into every arc. Each corner is
# written in a session of its own.
set corner $::env(CORNER)
set ::skip_port_drivers 1
read_libraries $corner
read_db $build_dir/3_place.odb
read_constraints
estimate_parasitics -placement

file mkdir $build_dir/views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/views/$design.$corner.lib
