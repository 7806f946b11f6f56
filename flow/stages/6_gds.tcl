source [file dirname [info script]]/../lib/common.tcl

set lefs [list $tech_lef {*}$cell_lefs]
foreach master $sram_masters {
  lappend lefs $platform_dir/lef/$master.lef
}
set layouts [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
# Partitions enter the top as cells of their own GDS, taken from the level
# whose views the top was laid out on (build/LEVEL/views/MODULE), since a
# B0 level keeps its A0 module's name. KLayout looks for a relative LEF path
# beside the DEF, so every path is made absolute.
foreach {block view} [array get block_views] {
  lappend lefs [file normalize $view.lef]
  lappend layouts [file normalize [file dirname [file dirname $view]]/6_final.gds]
}

# KLayout can end with status 0 without writing, so the GDS is looked for.
file delete $build_dir/6_final.gds
exec klayout -zz -r $flow_dir/stages/gds.py \
  -rd layout_def=$build_dir/6_final.def \
  -rd layout_gds=$build_dir/6_final.gds \
  -rd top_cell=$design \
  -rd tech_file=$platform_dir/KLayout/asap7.lyt \
  -rd lef_files=[join $lefs] \
  -rd cell_gds_files=[join $layouts] >@ stdout 2>@ stderr
if {![file exists $build_dir/6_final.gds]} {
  error "KLayout wrote no $build_dir/6_final.gds"
}
