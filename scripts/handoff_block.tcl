source [file normalize [file dirname [info script]]/../flow/lib/platform.tcl]

# The abstract and the timing model of one corner are read as a chip would
# read them: into the timer, as a block placed in the small design of
# tests/cases/handoff_top.v, with registers on both sides of a check port
# and of the APB port.
set corner $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set design $::env(HANDOFF_DESIGN)
set library ${design}_$corner

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $handoff_dir/$design.lef
foreach lib $corner_libraries($corner) {
  read_liberty $lib
}
read_liberty $handoff_dir/$design.$corner.lib
read_verilog [file dirname [info script]]/../tests/cases/handoff_top.v
link_design handoff_top

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# abstract
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
  fail "the abstract holds no block $design"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($units)}]
set height [expr {[$master getHeight] / double($units)}]

# timing model
set cell [get_lib_cells -quiet $library/$design]
if {$cell eq ""} {
  fail "the timing model holds no cell $library/$design"
}
set lib_pins {}
foreach pin [get_lib_pins $library/$design/*] {
  dict set lib_pins [get_name $pin] [get_property $pin direction]
}

# The abstract and the model must name the same signal pins with the same
# directions.
set only_lef [lsort [lmap name [dict keys $lef_pins] {expr {[dict exists $lib_pins $name] ? [continue] : $name}}]]
set only_lib [lsort [lmap name [dict keys $lib_pins] {expr {[dict exists $lef_pins $name] ? [continue] : $name}}]]
set other_direction {}
dict for {name direction} $lef_pins {
  if {[dict exists $lib_pins $name] && [dict get $lib_pins $name] ne $direction} {
    lappend other_direction "$name ($direction in the abstract, [dict get $lib_pins $name] in the model)"
  }
}
if {[llength $only_lef] || [llength $only_lib] || [llength $other_direction]} {
  fail "pins: [llength $only_lef] only in the abstract ([lrange $only_lef 0 4]),\
    [llength $only_lib] only in the model ([lrange $only_lib 0 4]),\
    [llength $other_direction] of another direction ([lrange $other_direction 0 4])"
}

# paths through the block
create_clock -name clk -period 714 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_groups -asynchronous -group clk -group pclk
set_input_delay 0 -clock clk [get_ports check_valid]
set_input_delay 0 -clock pclk [get_ports apb_select]

set arcs {
  setup u_cru/chk0_valid u_cru/chk0_valid
  setup u_cru/chk0_ready capture_check/D
  setup u_cru/apb_psel u_cru/apb_psel
  setup u_cru/apb_pready capture_apb/D
  hold u_cru/chk0_valid u_cru/chk0_valid
  hold u_cru/chk0_ready capture_check/D
}
set figures {}
foreach {check through to} $arcs {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set paths [find_timing_paths -path_delay $side -through [get_pins $through] -to [get_pins $to]]
  set label [expr {$through eq $to ? "$check at $to" : "$check from $through to $to"}]
  if {![llength $paths]} {
    fail "no $label"
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack]} {
    fail "$label has no slack ($slack)"
  }
  lappend figures "$label [format %.1f $slack] ps"
}

puts "PASS $design $corner: abstract [format %.3f $width] x [format %.3f $height] um, [dict size $lef_pins] signal pins\
  as in the timing model, [join $figures {, }]"
