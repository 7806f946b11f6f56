proc physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}
                || [string match TAPCELL* [$master getName]]}]
}

# Utilization as the floorplan counts it: cells and macros over the
# partition's outline, with taps and end caps left out.
proc utilization {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![physical_only $master]} {
      set cells [expr {$cells + $area}]
    }
  }
  set die [[block] getDieArea]
  set outline [expr {[micron [$die dx]] * [micron [$die dy]]}]
  return [list $cells $macros [expr {($cells + $macros) / $outline}]]
}

proc report_stage {name} {
  global build_dir
  set base $build_dir/reports/$name
  lassign [utilization] cells macros ratio
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set summary [open $base.summary w]
  puts $summary "stage $name"
  puts $summary [format "setup_wns_ps %.1f" [expr {min(0.0, $worst)}]]
  puts $summary [format "setup_tns_ps %.1f" $total]
  puts $summary [format "worst_slack_ps %.1f" $worst]
  puts $summary [format "cell_area_um2 %.1f" $cells]
  puts $summary [format "macro_area_um2 %.1f" $macros]
  puts $summary [format "utilization %.3f" $ratio]
  puts $summary "instances [llength [[block] getInsts]]"
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts $summary [format "hold_wns_ps %.1f" [expr {min(0.0, $hold)}]]
    puts $summary [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    puts $summary [format "worst_hold_slack_ps %.1f" $hold]
  }
  close $summary
  puts [exec cat $base.summary]
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $base.paths
  report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 1 > $base.endpoints
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $base.hold_paths
    report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -sort_by_slack \
      -format end -digits 1 > $base.hold_endpoints
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $base.limits
  report_design_area > $base.area
}

# clock buffers, skew and latency of the built tree
proc report_clock_tree {name} {
  global build_dir
  set base $build_dir/reports/$name
  set buffers 0
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] findMTerm GCLK] eq "NULL"} {
        incr buffers
      }
    }
  }
  set report [open $base.summary w]
  puts $report "clock_tree_cells $buffers"
  close $report
  report_clock_skew -setup -digits 1 >> $base.summary
  report_clock_skew -hold -digits 1 >> $base.summary
  report_clock_latency -digits 1 > $base.latency
  puts [exec cat $base.summary]
}

# Global route with its own report kept, from which the overflow, the use of
# the tracks and the wire length are read.
proc route_globally {name} {
  global build_dir
  set log $build_dir/reports/$name.grt
  tee -file $log {global_route -verbose -allow_congestion -congestion_report_file $build_dir/reports/$name.congestion.rpt}
  set summary [open $build_dir/reports/$name.routing w]
  dict for {key value} [read_route_report $log] {
    puts $summary "$key $value"
  }
  close $summary
  puts [exec cat $build_dir/reports/$name.routing]
}

# The stage stops when the report lacks its congestion table or its wire
# length, so that a missing figure never reads as no overflow.
proc read_route_report {log} {
  set input [open $log]
  set text [read $input]
  close $input
  set figures {}
  foreach line [split $text \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> percent horizontal vertical total]} {
      dict set figures overflow $total
      dict set figures track_usage_percent $percent
    }
    if {[regexp {Total wirelength: (\d+) um} $line -> wire]} {
      dict set figures wire_um $wire
    }
    if {[regexp {Tightest area .*: (\d+)% of what detailed routing can fill; ([\d.]+)% of the die is above 100%} $line -> tightest above]} {
      dict set figures tightest_gcell_percent $tightest
      dict set figures die_above_full_percent $above
    }
  }
  if {![dict exists $figures overflow] || ![dict exists $figures wire_um]} {
    error "no overflow or wire length in the global route's report $log"
  }
  return $figures
}

# violations that the detailed route left, one marker each in its report;
# a line that is no part of a marker stops the stage
proc report_route_drc {name drc_file} {
  global build_dir
  if {![file exists $drc_file]} {
    error "the router wrote no violation report $drc_file"
  }
  set violations 0
  set input [open $drc_file]
  foreach line [split [read $input] \n] {
    if {[string match "violation type:*" $line]} {
      incr violations
    } elseif {$line ne "" && ![regexp {^\s+(srcs:|bbox =|comment:)} $line]} {
      close $input
      error "unread line in $drc_file: $line"
    }
  }
  close $input
  set summary [open $build_dir/reports/$name.drc w]
  puts $summary "drc_violations $violations"
  close $summary
  puts "drc_violations $violations"
}

# A net that a parasitics file leaves out is timed as a bare pin, so the
# stage stops at every routed net without parasitics. Drivers without a net
# or without a wire (unread inputs, unloaded outputs) pass.
proc check_parasitics {} {
  tee -variable text -quiet {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach line [split $text \n] {
    if {$line eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      error "unread line of the annotation report: $line"
    }
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
      set driver [get_ports -quiet $name]
    }
    if {![llength $driver]} {
      error "the annotation report names $name, which is no pin or port"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net] || $net eq "NULL"} {
      continue
    }
    set wired [[block] findNet [get_full_name $net]]
    if {$wired eq "NULL"} {
      error "net [get_full_name $net] of $name is not in the layout"
    }
    if {[$wired getWire] ne "NULL"} {
      lappend missing [get_full_name $net]
    }
  }
  if {[llength $missing]} {
    error "routed nets without parasitics: [llength $missing], such as [join [lrange $missing 0 4] {, }]"
  }
}
