source flow/lib/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(CASE_IN)

# the first AXI4 pin moved from the west end of the south row to its east end
set block [ord::get_db_block]
set row_end 0
foreach bterm [$block getBTerms] {
  if {[string match axi_* [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set row_end [expr {max($row_end, ([$box xMin] + [$box xMax]) / 2)}]
  }
}
set x [expr {double($row_end) / [$block getDbUnitsPerMicron] + 0.288}]
place_pin -pin_name {axi_araddr[0]} -layer M5 -location [list $x 0] -force_to_die_boundary
write_def $::env(CASE_OUT)
