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
  close $summary
  puts [exec cat $base.summary]
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $base.paths
  report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack \
    -format end -digits 1 > $base.endpoints
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $base.limits
  report_design_area > $base.area
}
