source [file dirname [info script]]/../lib/common.tcl
source $flow_dir/lib/floorplan.tcl
source $flow_dir/lib/power.tcl
source $flow_dir/lib/scan.tcl

load_netlist
set_dont_use $dont_use_cells

# die, macros, pins, taps and grid
source $flow_dir/$level/floorplan.tcl

# every macro and port placed
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    error "macro [$inst getName] is not placed"
  }
}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] is not placed"
  }
}

# scan flip-flops
swap_scan_flops

report_design_area
save_stage 2_floorplan 1
