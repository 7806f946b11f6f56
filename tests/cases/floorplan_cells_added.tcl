source flow/lib/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(CASE_IN)

# buffers of 2% of the outline's area added in the south band, on the supplies
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set unit [$block getDbUnitsPerMicron]
set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
set die [$block getDieArea]
set outline [expr {double([$die dx]) * [$die dy] / $unit / $unit}]
set count [expr {int(ceil(0.02 * $outline / $cell_area))}]
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $block $master added_$index]
  $inst setLocation [expr {60 * $unit}] [expr {5 * $unit}]
  $inst setPlacementStatus PLACED
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
puts "added $count buffers of [format %.4f $cell_area] um2"
write_def $::env(CASE_OUT)
