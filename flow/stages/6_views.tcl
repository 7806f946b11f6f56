source [file dirname [info script]]/../lib/common.tcl

# The top's drop analysis feeds a pin shape's current in at its middle, so
# one 134 um supply strap took a whole row of the partition's current at a
# single point, 5 um from the nearest M7 via (3.9% against the top's 2%).
# Each long supply shape is therefore written as abutting pieces of about
# 5.4 um, half the M7 pitch; the metal that the shapes cover is unchanged.
proc split_supply_pins {lef piece} {
  set input [open $lef]
  set lines [split [read $input] \n]
  close $input
  set output {}
  set supply 0
  foreach line $lines {
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
      set supply [expr {$pin in {VDD VSS}}]
    }
    if {$supply && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
      set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
      set length [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
      set count [expr {max(1, round($length / $piece))}]
      for {set index 0} {$index < $count} {incr index} {
        set from [expr {round(1000.0 * $index * $length / $count) / 1000.0}]
        set to [expr {round(1000.0 * ($index + 1) * $length / $count) / 1000.0}]
        if {$horizontal} {
          lappend output [format "%sRECT  %.3f %s %.3f %s ;" $indent [expr {$x0 + $from}] $y0 [expr {$x0 + $to}] $y1]
        } else {
          lappend output [format "%sRECT  %s %.3f %s %.3f ;" $indent $x0 [expr {$y0 + $from}] $x1 [expr {$y0 + $to}]]
        }
      }
      continue
    }
    lappend output $line
  }
  set result [open $lef w]
  puts -nonewline $result [join $output \n]
  close $result
}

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
  split_supply_pins $build_dir/views/$design.lef 5.4
}
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/views/$design.$corner.lib
