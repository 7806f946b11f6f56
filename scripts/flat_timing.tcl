set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/lib/platform.tcl

set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_DIR)
set sdc_file constraints/cru.sdc
if {[info exists ::env(FLAT_SDC)]} {
  set sdc_file $::env(FLAT_SDC)
}
set left_out {}
# The levels of the revision: A0 by default, B0 with FLAT_TOP=cru_b0 (or its
# ECO, cru_b0_eco) and FLAT_SLICE=cru_slice_b0. Every level keeps its
# module's name.
set top_level cru
set slice_level cru_slice
if {[info exists ::env(FLAT_TOP)]} {
  set top_level $::env(FLAT_TOP)
}
if {[info exists ::env(FLAT_SLICE)]} {
  set slice_level $::env(FLAT_SLICE)
}
if {[info exists ::env(FLAT_LEAVE_OUT)]} {
  set left_out $::env(FLAT_LEAVE_OUT)
}
file mkdir $out_dir
file delete $out_dir/summary

# cells and SRAMs of the corner
# The partitions' timing views are not read, so that the link takes their
# netlists and every path is timed through their own cells.
foreach lib $corner_libraries($corner) {
  read_liberty $lib
}

# netlists
foreach level [list $top_level cru_order $slice_level] {
  read_verilog build/$level/6_final.v
}
link_design cru

# parasitics
# A top net that drives several pins of one partition meets a SPEF entry
# for each of them, and the timer sums these (STA-3280).
set parasitics [list \
  $top_level   {} \
  cru_order    u_order \
  $slice_level u_slice0 \
  $slice_level u_slice1 \
  $slice_level u_slice2 \
  $slice_level u_slice3]
foreach {level instance} $parasitics {
  if {$instance in $left_out || ($instance eq "" && "cru" in $left_out)} {
    puts "parasitics of [expr {$instance eq "" ? "cru" : $instance}] left out"
    continue
  }
  if {$instance eq ""} {
    read_spef build/$level/6_final.$corner.spef
  } else {
    read_spef -path $instance build/$level/6_final.$corner.spef
  }
}

# constraints
# Only the top's SDC is read. Inside the partitions every path runs from
# register to register on clk, which the top's clocks constrain. The
# exceptions in the partitions' own SDCs sit on their scan ports, and in the
# flat design those paths start and end at the top's scan ports, which carry
# the same exceptions in the top's SDC.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The SDC sets the output loads after the parasitics were read, and a load
# set later is timed wrongly until the file is read again. The loads sit on
# top ports, so only the top's file is read once more.
if {"cru" ni $left_out} {
  read_spef build/$top_level/6_final.$corner.spef
}

proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# cell inputs and output ports one wire away from a port or driver pin
proc loads_of {source} {
  set loads {}
  foreach found [get_fanout -from $source -pin_levels 1] {
    set port [get_property $found is_port]
    set direction [get_property $found direction]
    if {($port && $direction eq "output") || (!$port && $direction eq "input")} {
      lappend loads $found
    }
  }
  return $loads
}

set summary {}
dict set summary mode $mode
dict set summary corner $corner
dict set summary clk_mean_arrival_ps [format %.1f [mean_clock_arrival clk]]

# slack
foreach {side name} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  dict set summary ${name}_wns_ps [picoseconds [expr {min(0.0, $worst)}]]
  dict set summary ${name}_tns_ps [picoseconds [sta::total_negative_slack_cmd $side]]
  dict set summary ${name}_violations [sta::endpoint_violation_count $side]
  dict set summary ${name}_worst_slack_ps [picoseconds $worst]
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no $name path found"
  }
  dict set summary ${name}_worst_endpoint [get_full_name [get_property [lindex $ends 0] endpoint]]

  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/$name.paths
  report_checks -path_delay $side -group_path_count 200 -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 1 > $out_dir/$name.endpoints
}

# clock insertion delay
# A clock pin counts at the midpoint of its early and late arrival, where
# the derates cancel. Only a rising arrival from the rising clock edge is
# read, because no tree here inverts, and any other pin is written out as
# unread so that the summary fails.
proc hardened_instance {pin} {
  set name [get_full_name $pin]
  foreach instance {u_order u_slice0 u_slice1 u_slice2 u_slice3} {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

proc insertion_delay {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r ([0-9.-]+):([0-9.-]+) f ---:---$} $line -> name early late]
        && $name eq $clock} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

set output [open $out_dir/clock_latency w]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set rising [all_registers -rise_clock $clock -clock_pins]
  foreach pin [all_registers -fall_clock $clock -clock_pins] {
    if {$pin ni $rising} {
      puts $output "unread $clock_name [get_full_name $pin] falling edge"
    }
  }
  set delays {}
  foreach pin $rising {
    set delay [insertion_delay $pin $clock_name]
    if {$delay eq ""} {
      puts $output "unread $clock_name [get_full_name $pin] no rising arrival"
      continue
    }
    set kind registers
    if {[get_property [$pin instance] is_memory]} {
      set kind srams
    }
    dict lappend delays "$kind all" $delay
    dict lappend delays "$kind [hardened_instance $pin]" $delay
  }
  foreach key [lsort -dictionary [dict keys $delays]] {
    lassign $key kind group
    set values [dict get $delays $key]
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $output [format "%s %s %s %d %.1f %.1f %.1f %.1f" $kind $clock_name $group [llength $values] \
      $least $mean $most [expr {$most - $least}]]
  }
}
close $output

# unconstrained endpoints
# Two kinds are expected and counted apart: an input that drives nothing
# (the capability bits that the unit ignores, and apb_penable), and a
# register input whose setup is timed but whose hold the SDC leaves out (the
# first scan flip-flop of each chain in func). The APB bridge starts each
# access from PSEL and its own registered PREADY, so it never reads PENABLE.
# Every other one is a gap in the constraints.
check_setup -verbose > $out_dir/check_setup
check_setup -verbose -unconstrained_endpoints > $out_dir/unconstrained
set unread_inputs {}
set hold_left_out {}
set unconstrained {}
set input [open $out_dir/unconstrained]
foreach line [split [read $input] \n] {
  if {$line eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line]} {
    continue
  }
  if {![regexp {^  (\S+)$} $line -> name]} {
    error "unread line in $out_dir/unconstrained: $line"
  }
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"} {
    if {![llength [loads_of $port]]} {
      lappend unread_inputs $name
      continue
    }
  } elseif {$port eq ""} {
    set pin [get_pins $name]
    if {[llength [find_timing_paths -to $pin -path_delay max]]
        && ![llength [find_timing_paths -to $pin -path_delay min]]} {
      lappend hold_left_out $name
      continue
    }
  }
  lappend unconstrained $name
}
close $input
dict set summary unconstrained_endpoints [llength $unconstrained]
dict set summary unread_inputs [llength $unread_inputs]
dict set summary hold_left_out_endpoints [llength $hold_left_out]
set output [open $out_dir/unconstrained.sorted w]
foreach {kind names} [list unconstrained $unconstrained unread_input $unread_inputs hold_left_out $hold_left_out] {
  foreach name $names {
    puts $output "$kind $name"
  }
}
close $output

# unannotated nets
# A driver whose net has no load (the unused carry output of an adder cell)
# has no wire, so it has no parasitics either and is counted apart.
report_parasitic_annotation -report_unannotated > $out_dir/annotation
set unannotated {}
set partial {}
set unloaded {}
set section ""
set input [open $out_dir/annotation]
foreach line [split [read $input] \n] {
  if {$line eq ""} {
    continue
  }
  if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
    set section whole
  } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
    set section partial
  } elseif {![regexp {^ (\S+)$} $line -> name] || $section eq ""} {
    error "unread line in $out_dir/annotation: $line"
  } elseif {$section eq "partial"} {
    lappend partial $name
  } else {
    if {[llength [loads_of [get_pins $name]]]} {
      lappend unannotated $name
    } else {
      lappend unloaded $name
    }
  }
}
close $input
if {$section ne "partial"} {
  error "$out_dir/annotation lacks the count of partly annotated drivers"
}
dict set summary unannotated_nets [expr {[llength $unannotated] + [llength $partial]}]
dict set summary unloaded_drivers [llength $unloaded]
set output [open $out_dir/annotation.sorted w]
foreach name $unannotated {
  puts $output "unannotated $name"
}
foreach name $partial {
  puts $output "partial $name"
}
foreach name $unloaded {
  puts $output "unloaded $name"
}
close $output

set output [open $out_dir/summary w]
dict for {key value} $summary {
  puts $output "$key $value"
}
close $output
puts [exec cat $out_dir/summary]
