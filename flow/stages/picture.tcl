source [file dirname [info script]]/../lib/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $sram_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach lef [split [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and pins, without the rails and straps
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 700}]
set options {}
foreach control {Layers/M1 Layers/M2 Nets/Power Nets/Ground Instances/Physical/*} {
  lappend options -display_option [list $control false]
}
save_image -width $width {*}$options $::env(PICTURE_FILE)
