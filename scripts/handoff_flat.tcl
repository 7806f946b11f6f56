set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/lib/platform.tcl

# The block is timed flat, as a chip would time it: every netlist of the
# hand-off linked under the top, each partition's SPEF read onto each of its
# instances, at one corner and in one mode. HANDOFF_TASK says what the
# session does with it:
#   check  reads the mode's hand-off SDC and checks that all of it is taken
#   sdc    reads the level's own constraints and writes them out flat as the
#          mode's hand-off SDC, so that the port budgets keep the reference
#          register that flat timing takes among all registers of the block
#   model  reads the level's own constraints without their driving cells and
#          writes the corner's timing model, since the timing model would
#          count the port driver into every arc
# A model written from the partitions' own timing views would leave out the
# wires inside them, which those views do not carry.
set task $::env(HANDOFF_TASK)
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set handoff_dir $::env(HANDOFF_DIR)
set design $::env(HANDOFF_DESIGN)
set partitions $::env(HANDOFF_PARTITIONS)
set handoff_sdc $handoff_dir/$design.$mode.sdc
if {$task eq "check"} {
  set sdc $handoff_sdc
} else {
  source $flow_dir/$::env(LEVEL)/setup.tcl
  set sdc $sdc_file
}
if {$task eq "model"} {
  set ::skip_port_drivers 1
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach lib $corner_libraries($corner) {
  read_liberty $lib
}
read_verilog $handoff_dir/$design.v
foreach partition $partitions {
  read_verilog $handoff_dir/$partition.v
}
link_design $design

# partition instances, as the top's netlist names them
set instances {}
set input [open $handoff_dir/$design.v]
foreach line [split [read $input] \n] {
  if {[regexp {^\s*(\S+)\s+(\S+)\s*\(} $line -> module instance] && $module in $partitions} {
    lappend instances $module $instance
  }
}
close $input
if {![llength $instances]} {
  fail "the netlist $handoff_dir/$design.v places no partition"
}

# The SDC sets the output loads, and a load set after a SPEF was read is
# timed wrongly until the file is read again, so the top's file is read last
# once more.
read_spef $handoff_dir/$design.$corner.spef
foreach {module instance} $instances {
  read_spef -path $instance $handoff_dir/$module.$corner.spef
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $handoff_dir/$design.$corner.spef

# Every driver with a load must have parasitics. A driver whose net has no
# load has no wire and is counted apart.
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set unannotated 0
set unloaded 0
set section ""
foreach line [split $report \n] {
  if {$line eq ""} {
    continue
  }
  if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
    set section whole
  } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
    set section partial
  } elseif {![regexp {^ (\S+)$} $line -> name] || $section eq ""} {
    fail "unread line of the annotation report: $line"
  } elseif {$section eq "whole"
            && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $name]] -filter "direction == input"]]
            && ![llength [get_ports -quiet -of_objects [get_nets -quiet -of_objects [get_pins $name]] -filter "direction == output"]]} {
    incr unloaded
  } else {
    incr unannotated
  }
}
if {$section ne "partial"} {
  fail "the annotation report lacks the count of partly annotated drivers"
}
if {$unannotated} {
  fail "$unannotated loaded drivers have no or partial parasitics"
}

# Each clock of the SDC reaches registers.
foreach clock {clk pclk} {
  if {![llength [get_clocks -quiet $clock]]} {
    fail "the $mode SDC defines no clock $clock"
  }
  if {![llength [all_registers -clock $clock]]} {
    fail "clock $clock reaches no register"
  }
}

# The figures of the written SDC must equal those of the level's own
# constraints at the same corner.
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set figures [list unconstrained_endpoints [regexp -all -line {^  \S+$} $unconstrained]]
foreach {side name} {max setup min hold} {
  lappend figures ${name}_wns [format %.2f [expr {[sta::worst_slack_cmd $side] * 1e12}]] \
    ${name}_tns [format %.2f [expr {[sta::total_negative_slack_cmd $side] * 1e12}]] \
    ${name}_violations [sta::endpoint_violation_count $side]
}
puts "timing $mode $corner: $figures"

set worst {}
foreach {side name} {max setup min hold} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    fail "no $name path in the $mode SDC"
  }
  set path [lindex $paths 0]
  lappend worst "$name [format %.1f [get_property $path slack]] ps at [get_full_name [get_property $path endpoint]]"
}

switch $task {
  check {
    puts "PASS $design $mode $corner: [llength [get_cells -hierarchical *]] cells, the top and\
      [expr {[llength $instances] / 2}] partition instances, parasitics on every loaded driver\
      ($unloaded drivers without load), [join $worst {, }]"
  }
  sdc {
    write_sdc -digits 4 $handoff_sdc
    puts "wrote $handoff_sdc from $sdc: [join $worst {, }]"
  }
  model {
    write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/$design.$corner.lib
    puts "wrote $handoff_dir/$design.$corner.lib from $sdc without driving cells: [join $worst {, }]"
  }
  default {
    fail "no task $task"
  }
}
