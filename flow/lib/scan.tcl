proc scan_enable_net {} {
  return [port_net scan_en]
}

proc master_is_register {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] eq "CLK" && [$mterm getIoType] eq "INPUT"} {
      return [expr {[$master findMTerm GCLK] eq "NULL"}]
    }
  }
  return 0
}

# Every flip-flop becomes its mux-D scan twin, with the scan enable on SE.
# SI stays open until the chains are stitched after global placement.
proc swap_scan_flops {} {
  global scan_twins unscanned_masters
  array set twin $scan_twins
  set enable [scan_enable_net]
  set swapped 0
  set missing {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[info exists twin($name)]} {
      set scan_flop [replace_flop $inst $twin($name)]
      odb::dbITerm_connect [$scan_flop findITerm SE] $enable
      incr swapped
    } elseif {[master_is_register $master] && [lsearch $unscanned_masters $name] < 0
              && ![string match SDF* $name]} {
      lappend missing "[$inst getName] ($name)"
    }
  }
  if {[llength $missing]} {
    error "flip-flops without a scan twin: [lrange $missing 0 9]"
  }
  puts "scan: $swapped flip-flops swapped to their scan twins"
  return $swapped
}

# The scan twin has two pins more, so the flop is made anew under its own
# name, on the same nets.
proc replace_flop {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create [block] $master $name]
  foreach {pin net} $nets {
    set iterm [$flop findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master_name has no pin $pin"
    }
    odb::dbITerm_connect $iterm $net
  }
  return $flop
}

# clock port that reaches a clock pin, through buffers, inverters and clock
# gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set clock_input [$inst findITerm CLK]
    if {$clock_input eq "NULL"} {
      set clock_input [$inst findITerm A]
    }
    if {$clock_input eq "NULL"} {
      return ""
    }
    set net [$clock_input getNet]
  }
  return ""
}

proc scan_flops {} {
  set flops {}
  foreach inst [[block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Orders cells along a path that sweeps the region in bands, west to east in
# one band and back in the next, from the north.
proc serpentine_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int(([[[block] getDieArea] yMax] - $y) / [dbu $band])}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

# The scan output port is driven by a tie or a buffer of a tie in the
# netlist; that driver goes and a buffer from the chain's last flop takes
# its place.
proc drive_scan_output {port flop index} {
  global scan_buffer_master
  set net [port_net $port]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      remove_dead_driver $inst
    }
  }
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $scan_buffer_master] scan_out_buffer_$index]
  odb::dbITerm_connect [$buffer findITerm A] [[$flop findITerm QN] getNet]
  odb::dbITerm_connect [$buffer findITerm Y] $net
  lassign [$flop getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# removes a tie or buffer whose output drives nothing, and then its
# own source if that is left idle
proc remove_dead_driver {inst} {
  set output ""
  set input_net "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    } elseif {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    }
  }
  if {$output ne "" && [$output getNet] ne "NULL"} {
    set loads [expr {[llength [[$output getNet] getITerms]] + [llength [[$output getNet] getBTerms]]}]
    if {$loads > 1} {
      return
    }
  }
  set dead_net [expr {$output eq "" ? "NULL" : [$output getNet]}]
  odb::dbInst_destroy $inst
  if {$dead_net ne "NULL" && [llength [$dead_net getITerms]] == 0 && [llength [$dead_net getBTerms]] == 0} {
    odb::dbNet_destroy $dead_net
  }
  if {$input_net ne "NULL" && [llength [$input_net getBTerms]] == 0} {
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_dead_driver [$iterm getInst]
        return
      }
    }
  }
}

# Splits each clock domain's flops into its chains by location and wires
# them from scan_in[i] to scan_out[i]. Each chain takes a vertical strip of
# the level and runs down its west half and back up its east half, so that
# both ends lie near the north edge.
proc stitch_scan_chains {chains limit} {
  set domains {}
  foreach flop [scan_flops] {
    set clock [clock_source [$flop findITerm CLK]]
    if {$clock eq ""} {
      error "no clock port reaches [$flop getName]"
    }
    dict lappend domains $clock $flop
  }
  foreach clock [dict keys $domains] {
    if {![dict exists $chains $clock]} {
      error "flops on $clock but no chain for it"
    }
  }
  set report {}
  dict for {clock ports} $chains {
    if {![dict exists $domains $clock]} {
      error "chains for $clock but no flop on it"
    }
    set flops [dict get $domains $clock]
    set count [llength $ports]
    set length [expr {([llength $flops] + $count - 1) / $count}]
    # Chains over the limit are still built, so that placement can go on,
    # and the floorplan check fails them.
    if {$length > $limit} {
      puts "WARNING: $clock: [llength $flops] flops in $count chains need $length a chain, over $limit"
    }
    set by_x {}
    foreach flop $flops {
      lappend by_x [list [lindex [$flop getLocation] 0] $flop]
    }
    set by_x [lsort -integer -index 0 $by_x]
    for {set chain 0} {$chain < $count} {incr chain} {
      set strip {}
      foreach item [lrange $by_x [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {
        lappend strip [lindex $item 1]
      }
      set half [expr {[llength $strip] / 2}]
      set down [serpentine_order [lrange $strip 0 [expr {$half - 1}]] 5.0]
      set up [lreverse [serpentine_order [lrange $strip $half end] 5.0]]
      set order [concat $down $up]
      set index [lindex $ports $chain]
      set previous [port_net "scan_in\[$index\]"]
      foreach flop $order {
        odb::dbITerm_connect [$flop findITerm SI] $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create [block] scan_net_[$flop getId]]
          odb::dbITerm_connect [$flop findITerm QN] $previous
        }
      }
      drive_scan_output "scan_out\[$index\]" [lindex $order end] $index
      lappend report "$clock chain $index: [llength $order] flops"
    }
  }
  foreach line $report {
    puts "scan: $line"
  }
  return $report
}

# The timing-driven placement already buffers scan_en. Where it has not,
# the loads are grouped by location in sets of at most fanout, each set gets
# a buffer at its centre, and the buffers are grouped the same way until the
# port drives few enough.
proc buffer_scan_enable {fanout} {
  global scan_buffer_master
  set master [[ord::get_db] findMaster $scan_buffer_master]
  set root [scan_enable_net]
  set loads [$root getITerms]
  set level 0
  while {[llength $loads] > $fanout} {
    set insts {}
    foreach iterm $loads {
      set inst [$iterm getInst]
      lappend insts $inst
      set pin($inst) $iterm
    }
    set ordered [serpentine_order $insts 10.0]
    set next {}
    for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
      set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
      set name scan_en_buffer_${level}_[llength $next]
      set buffer [odb::dbInst_create [block] $master $name]
      set net [odb::dbNet_create [block] scan_en_net_${level}_[llength $next]]
      odb::dbITerm_connect [$buffer findITerm Y] $net
      odb::dbITerm_connect [$buffer findITerm A] $root
      set sum_x 0
      set sum_y 0
      foreach inst $group {
        $pin($inst) disconnect
        odb::dbITerm_connect $pin($inst) $net
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
    }
    array unset pin
    set loads $next
    incr level
  }
  report_scan_enable_tree
}

# buffers of the scan_en tree and the largest fanout on it
proc report_scan_enable_tree {} {
  set nets [list [scan_enable_net]]
  set buffers 0
  set largest 0
  set sinks 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[[$iterm getMTerm] getName] eq "A" && $output ne "NULL" && [$output getNet] ne "NULL"} {
        incr buffers
        lappend nets [$output getNet]
      } else {
        incr sinks
      }
    }
    set largest [expr {max($largest, $fanout)}]
  }
  puts "scan: scan_en reaches $sinks pins through $buffers buffers, at most $largest loads a net"
}
