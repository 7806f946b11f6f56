source $flow_dir/lib/ports.tcl
# A port buffer that stands alone between a die pin and a partition pin
# leaves the routed repair nothing to mend on its path, since the buffer is
# kept as placed. Where such a path is short of the setup margin, the
# buffer takes the SLVT cell of the same name, whose footprint and pins are
# those of the LVT cell, so that every route stays as it is. A buffer is
# swapped only where its path keeps hold_floor of hold slack.
proc speed_up_port_buffers {setup_margin hold_floor} {
  set swapped {}
  foreach item [partition_port_buffers] {
    lassign $item bterm buffer iterm
    set master_name [[$buffer getMaster] getName]
    if {![regsub {_L$} $master_name _SL fast_name]} {
      continue
    }
    set fast [[ord::get_db] findMaster $fast_name]
    if {$fast eq "NULL"} {
      continue
    }
    set pin [get_pins [$buffer getName]/Y]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup >= $setup_margin || $hold < $hold_floor} {
      continue
    }
    unset_dont_touch [$buffer getName]
    if {![$buffer swapMaster $fast]} {
      error "the port buffer [$buffer getName] could not take $fast_name"
    }
    set_dont_touch [$buffer getName]
    lappend swapped [format "%s (%.1f ps)" [$bterm getName] $setup]
  }
  puts "port buffers: [llength $swapped] made SLVT for setup[expr {[llength $swapped] ? ": [join $swapped {, }]" : ""}]"
  return [llength $swapped]
}

# setup and hold on extracted wires
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]

# The check and free valid inputs reach cru_order's lane counters through
# their port buffer alone, and the routed repair cannot touch it: in the
# first A0 run of the 380 ps check budget they missed setup by up to 2.5 ps
# in the final report. Those buffers become SLVT in place. The final
# extraction reads the long wires from the south pins to the north row's
# AXI4 inputs up to 11 ps slower than the router's (axi1_rdata[36], 1.0 ps
# in the final report where the router's extraction read more than 12), so
# a buffer is judged 10 ps above the repair's margin.
speed_up_port_buffers [expr {$setup_margin + 10}] [expr {$hold_margin + 5}]
