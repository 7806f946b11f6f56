source [file join [file dirname [file normalize [info script]]] .. .. flow lib common.tcl]
source $flow_dir/lib/report.tcl

set ::clock_tree_built 1
read_corner_libraries $timing_corners
read_db $eco_base
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $eco_signal_layers -clock $clock_layers

# The ID register reads ID_VALUE only through the bridge's response
# register, which loads the configuration's read data while access_valid is
# high. B0 reads 0x4352_5502 where A0 reads 0x4352_5501, so bits 0 and 1 of
# that register's next state are inverted on a read strobe of ID (word
# address 0x03F, byte address 0x0FC).
set id_word_address 0x03F
set changed_bits {0 1}

# bridge registers by their RTL names
proc register {name} {
  foreach inst [[block] getInsts] {
    set plain [plain_name $inst]
    if {[string first "$name\$" $plain] == 0 || $plain eq $name} {
      return $inst
    }
  }
  error "no register $name"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[plain_name $inst]/$pin is on no net"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

# Spare gates are taken nearest to the mean of their inputs' drivers and
# outputs' loads. A spare is free while its output is open.
set used_spares {}
set touched_nets {}
set eco_count 0

proc take_spare {kind near} {
  global used_spares
  set x 0
  set y 0
  foreach point $near {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $near]}]
  set y [expr {$y / [llength $near]}]
  set best ""
  set best_distance 1e18
  foreach inst [[block] getInsts] {
    if {![regexp "^spare_.*_${kind}_\\d+\$" [$inst getName]] || $inst in $used_spares} {
      continue
    }
    lassign [centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $kind left"
  }
  lappend used_spares $best
  return $best
}

proc touch {net} {
  global touched_nets
  if {$net ni $touched_nets} {
    lappend touched_nets $net
  }
}

# A spare gate of the given kind on the given input nets, in the order of
# its input pins, taken nearest to the given cells or else to the inputs'
# drivers; returns its new output net.
proc spare_gate {kind inputs {near_cells {}}} {
  global eco_count
  if {[llength $near_cells] == 0} {
    set near_cells [lmap net $inputs {driver_of $net}]
  }
  set gate [take_spare $kind [lmap cell $near_cells {centre $cell}]]
  set pins {}
  foreach iterm [$gate getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend pins $iterm
    } else {
      set output $iterm
    }
  }
  if {[llength $pins] != [llength $inputs]} {
    error "[$gate getName] has [llength $pins] inputs, not [llength $inputs]"
  }
  $gate setDoNotTouch 0
  foreach iterm $pins net $inputs {
    set tie [$iterm getNet]
    $tie setDoNotTouch 0
    $iterm disconnect
    $tie setDoNotTouch 1
    $iterm connect $net
    touch $net
    touch $tie
  }
  set out [odb::dbNet_create [block] eco_revision_id_[incr eco_count]]
  $output connect $out
  $gate setDoNotTouch 1
  touch $out
  puts "eco: [$gate getName] ([[$gate getMaster] getName]) drives [$out getName] from [join [lmap net $inputs {$net getName}] {, }]"
  return $out
}

global_route -start_incremental

# address and strobe, as the registers' inverted outputs
for {set bit 2} {$bit <= 11} {incr bit} {
  set address_n($bit) [pin_net [register "u_apb_bridge.access_address\[$bit\]"] QN]
}
set valid_n [pin_net [register u_apb_bridge.access_valid] QN]
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  set word_bit [expr {$bit - 2}]
  if {(($id_word_address >> $word_bit) & 1) != ($bit <= 7)} {
    error "the decode below is written for word address 0x03F"
  }
}

# ID read strobe: address bits 7:2 high, 11:8 low, access_valid high
set ones_3_2 [spare_gate nor2 [list $address_n(2) $address_n(3)]]
set ones_5_4 [spare_gate nor2 [list $address_n(4) $address_n(5)]]
set ones_7_6 [spare_gate nor2 [list $address_n(6) $address_n(7)]]
set any_9_8 [spare_gate nand2 [list $address_n(8) $address_n(9)]]
set any_11_10 [spare_gate nand2 [list $address_n(10) $address_n(11)]]
set not_ones_5_2 [spare_gate nand2 [list $ones_3_2 $ones_5_4]]
set zeros_11_8 [spare_gate nor2 [list $any_9_8 $any_11_10]]
set valid_ones_5_2 [spare_gate nor2 [list $not_ones_5_2 $valid_n]]
set not_upper [spare_gate nand2 [list $ones_7_6 $zeros_11_8]]
set not_valid_ones_5_2 [spare_gate inv [list $valid_ones_5_2]]

set id_strobe [spare_gate nor2 [list $not_valid_ones_5_2 $not_upper]]

# stepping bits inverted on the strobe
# The register's next state arrives late from the read multiplexer, so
# each XOR is taken beside that multiplexer and the register, and the
# early strobe makes the longer way.
foreach bit $changed_bits {
  set flop [register "u_apb_bridge.response_data\[$bit\]"]
  set data [$flop findITerm D]
  set next [$data getNet]
  set patched [spare_gate xor2 [list $next $id_strobe] [list [driver_of $next] $flop]]
  $data disconnect
  $data connect $patched
  touch $next
}

# Only the touched nets are routed again, on the ECO's layers.
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Every other routed net is held as a special net while the router runs,
# so that it routes only the touched nets, within the ECO's layers. With
# the level's layers the router took M5 and M6 for 13 of them, and with the
# ECO's layers and nothing held it routed every net that has a wire above
# M4 again.
set held {}
foreach net [[block] getNets] {
  if {$net ni $touched_nets && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    $net setSpecial
    lappend held $net
  }
}
regexp {^(M\d+)-(M\d+)$} $eco_signal_layers -> bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/reports/6_eco_route_drc.rpt
foreach net $held {
  $net clearSpecial
}
report_route_drc 6_eco_router $build_dir/reports/6_eco_route_drc.rpt
puts "eco: [llength $used_spares] spare cells used, [llength $touched_nets] nets routed again: [join [lsort [lmap net $touched_nets {$net getName}]] {, }]"

# whole layout checked again
set check_drc_file $build_dir/reports/6_eco_check_drc.rpt
drt::check_drc -output_file $check_drc_file
report_route_drc 6_eco_check $check_drc_file

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_port_budgets
report_stage 6_eco
save_stage 6_eco 1
