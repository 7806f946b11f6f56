source [file dirname [info script]]/../lib/common.tcl
source $flow_dir/lib/scan.tcl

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

# The timing model's clock tree paths span the whole tree, clock gates and
# SRAMs included (117 to 176 ps at the slow corner in the slice), while the
# flip-flops are clocked 210 to 229 ps after the pin. The top's tree builder
# balances its own registers to max_clock_tree_path, so the tables are
# shifted to the flip-flops' clock arrival, measured without derates at the
# ideal pin slew of index 0: min to the earliest and max to the latest.
# Spare flip-flops have their clock pins on their island's tie net and are
# left out.
proc register_clocks {} {
  set pins {}
  foreach inst [[block] getInsts] {
    if {![master_is_register [$inst getMaster]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL" && [string match spare_*_low [$clock_net getName]]} {
      continue
    }
    lappend pins [get_pins [$inst getName]/CLK]
  }
  return $pins
}

# The clocks have the default waveform, so the falling edge leaves the pin
# half a period after the rising one.
proc clock_arrivals {pins edge} {
  set edge_time 0.0
  if {$edge eq "fall"} {
    set edge_time [expr {[get_property [get_clocks clk] period] / 2.0}]
  }
  set arrivals {}
  foreach pin $pins {
    set arrival [expr {[get_property $pin arrival_max_$edge] - $edge_time}]
    lappend arrivals $arrival
  }
  if {[llength $arrivals] == 0} {
    error "no flip-flop has a clock arrival"
  }
  set arrivals [lsort -real $arrivals]
  return [list [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
}

proc set_clock_tree_paths {lib arrivals} {
  set input [open $lib]
  set lines [split [read $input] \n]
  close $input
  set type ""
  set edge ""
  set changed 0
  set output {}
  foreach line $lines {
    if {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> type]} {
      set edge ""
    } elseif {[regexp {^\s*timing_type :} $line]} {
      set type ""
    }
    if {$type ne "" && [regexp {cell_(rise|fall)\(} $line -> edge]} {
    } elseif {$type ne "" && $edge ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
      set values [split $values ,]
      set target [dict get $arrivals $type $edge]
      set shift [expr {$target - [lindex $values 0]}]
      set values [lmap value $values {format %.2f [expr {$value + $shift}]}]
      set line "$head[join $values ,]$tail"
      set edge ""
      incr changed
    }
    lappend output $line
  }
  if {$changed != 4} {
    error "$lib: $changed clock tree path tables found, 4 expected"
  }
  set result [open $lib w]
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
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

file mkdir $build_dir/views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
  split_supply_pins $build_dir/views/$design.lef 5.4
}
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/views/$design.$corner.lib

# flip-flop clock arrivals
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set registers [register_clocks]
set arrivals {}
foreach edge {rise fall} {
  lassign [clock_arrivals $registers $edge] earliest latest count
  dict set arrivals min $edge $earliest
  dict set arrivals max $edge $latest
  puts "views: $count flip-flops clocked $earliest to $latest ps after the pin ($edge)"
}
set_clock_tree_paths $build_dir/views/$design.$corner.lib $arrivals
