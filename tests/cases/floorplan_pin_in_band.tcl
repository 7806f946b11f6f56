source flow/lib/platform.tcl
source flow/cru/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach {block view} [array get block_views] {
  read_lef $view.lef
}
read_def $::env(CASE_IN)

# the clock pin moved down the east edge into the band that B0 gives up
place_pin -pin_name clk -layer M4 -location {285 10} -force_to_die_boundary
write_def $::env(CASE_OUT)
