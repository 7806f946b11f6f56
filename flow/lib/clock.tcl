proc is_macro_inst {inst} {
  return [[$inst getMaster] isBlock]
}

proc clock_pin_of {inst} {
  foreach name {clk CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# The tree builder puts macros on a tree of their own, which clocks them
# far from the registers that feed them. Their clock pins are taken off the
# clock net here and joined to the register tree once it stands.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[block] getInsts] {
    if {![is_macro_inst $inst]} {
      continue
    }
    set iterm [clock_pin_of $inst]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend detached [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
  puts "clock: [llength $detached] macro clock pins taken off the tree"
  return $detached
}

# true when a net is driven by a tree buffer or inverter and feeds register
# clock pins directly
proc is_leaf_clock_net {net} {
  set driver "NULL"
  set registers 0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$mterm getName] eq "CLK" && [master_is_register [[$iterm getInst] getMaster]]} {
      incr registers
    }
  }
  if {$driver eq "NULL" || $registers == 0} {
    return 0
  }
  set master [[$driver getInst] getMaster]
  return [expr {[$master findMTerm GCLK] eq "NULL" && [$master findMTerm A] ne "NULL"}]
}

# net that a tree cell's input hangs on, or NULL at the root
proc tree_parent {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input eq "NULL"} {
        return "NULL"
      }
      return [$input getNet]
    }
  }
  return "NULL"
}

# A leaf may carry a macro only if its way up to the clock port passes
# buffers and inverters alone, so that a clock gate never stops the macro.
proc leaf_reaches_port {net port} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] findMTerm GCLK] ne "NULL"} {
        return 0
      }
    }
    set net [tree_parent $net]
  }
  return 0
}

# Each detached macro clock pin gets a buffer of its own, of the cell that
# drives the nearest register leaf, placed beside that driver and fed from
# the same net, so that the macro is clocked at the registers' depth. On the
# leaf net itself, the 25 fF SRAM pin overloaded a leaf that the tree builder
# had sized, and the slew there passed the limit. Beside the SRAM's pin, the
# buffer drew the net above it into the SRAM's crowded pin side.
proc attach_macro_clocks {detached port} {
  set leaves {}
  foreach net [[block] getNets] {
    if {[is_leaf_clock_net $net] && [leaf_reaches_port $net $port]} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [$iterm getAvgXY] found x y
          lappend leaves [list $net [$iterm getInst] $x $y]
        }
      }
    }
  }
  if {[llength $leaves] == 0} {
    error "no leaf of the $port tree to hang the macros on"
  }
  set index 0
  foreach item $detached {
    lassign $item iterm old_net
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e18
    foreach leaf $leaves {
      lassign $leaf net driver x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    lassign $best leaf_net leaf_driver
    set parent [tree_parent $leaf_net]
    if {$parent eq "NULL"} {
      error "leaf [$leaf_net getName] has no net above it"
    }

    set master [$leaf_driver getMaster]
    set buffer [odb::dbInst_create [block] $master macro_clock_buffer_$index]
    set net [odb::dbNet_create [block] macro_clock_$index]
    $net setSigType CLOCK
    odb::dbITerm_connect [$buffer findITerm A] $parent
    odb::dbITerm_connect [$buffer findITerm Y] $net
    odb::dbITerm_connect $iterm $net
    lassign [$leaf_driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "clock: [[$iterm getInst] getName] on [$buffer getName] ([$master getName]) under [$parent getName], beside [$leaf_net getName]"
    incr index
  }
}

# mean of a view's min and max clock tree path at the slow corner, at a
# given slew on the clock pin
proc view_insertion {lib slew} {
  set input [open $lib]
  set text [read $input]
  close $input
  set total 0.0
  foreach type {min max} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"}]
    if {![regexp $pattern $text -> template values]} {
      error "$lib has no rising ${type}_clock_tree_path"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]*)"}]
    if {![regexp $pattern $text -> index]} {
      error "$lib has no template $template"
    }
    set index [split $index ,]
    set values [split $values ,]
    set value [lindex $values end]
    for {set point 1} {$point < [llength $index]} {incr point} {
      if {$slew <= [lindex $index $point]} {
        set low [lindex $index [expr {$point - 1}]]
        set high [lindex $index $point]
        set share [expr {($slew - $low) / ($high - $low)}]
        set value [expr {[lindex $values [expr {$point - 1}]] + $share * ([lindex $values $point] - [lindex $values [expr {$point - 1}]])}]
        break
      }
    }
    set total [expr {$total + $value}]
  }
  return [expr {$total / 2}]
}

# The tree builder reaches the top's registers later than the partitions'
# flip-flops, whose clock arrives at their pin plus the insertion delay of
# the view. Each partition's clock pin is therefore delayed by a chain of
# buffers beside it until its flip-flops are clocked, on the mean, with the
# top's registers at the slow corner. The derates are set aside while the
# arrivals are read.
# CLK pins of the top's registers on the port's tree, by the net that
# clocks them
proc top_register_clocks {port} {
  set by_net {}
  foreach inst [[block] getInsts] {
    if {![master_is_register [$inst getMaster]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![leaf_reaches_port [$iterm getNet] $port]} {
      continue
    }
    dict lappend by_net [[$iterm getNet] getName] [$inst getName]/CLK
  }
  if {[dict size $by_net] == 0} {
    error "no register of the top on the $port tree"
  }
  return $by_net
}

proc top_register_mean {port} {
  set total 0.0
  set count 0
  dict for {net pins} [top_register_clocks $port] {
    foreach pin $pins {
      set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# the partition instances with a view, each with its flip-flops' mean clock
# arrival: the arrival at its clock pin plus the view's insertion delay
proc partition_clock_arrivals {port} {
  global block_views
  set found {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![info exists block_views([$master getName])]} {
      continue
    }
    set lib $block_views([$master getName]).slow.lib
    set pin [get_pins [$inst getName]/$port]
    set insertion [view_insertion $lib [get_property $pin slew_max_rise]]
    lappend found $inst [expr {[get_property $pin arrival_max_rise] + $insertion}]
  }
  return $found
}

# Where the tree clocks a partition's flip-flops later than the top's
# registers, which no delay at the partition's pin can mend, each net that
# clocks top registers gets a delay buffer ahead of them, one level at a
# time, until their mean reaches the latest partition's flip-flops or the
# next level would overshoot by more than it gains.
proc delay_top_registers {port buffer_cell tolerance} {
  set latest -1e9
  foreach {inst arrival} [partition_clock_arrivals $port] {
    set latest [expr {max($latest, $arrival)}]
  }
  set top_mean [top_register_mean $port]
  set early [expr {$latest - $top_mean}]
  puts "clock: top registers at [format %.1f $top_mean] ps on the mean, latest partition flip-flops at [format %.1f $latest] ps"
  set levels 0
  while {$early > $tolerance && $levels < 6} {
    set added {}
    set index 0
    dict for {net_name pins} [top_register_clocks $port] {
      set net [[block] findNet $net_name]
      set location {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set location [list [micron [lindex [$iterm getAvgXY] 1]] [micron [lindex [$iterm getAvgXY] 2]]]
        }
      }
      if {$location eq {}} {
        set bbox [[lindex [$net getITerms] 0] getBBox]
        set location [list [micron [$bbox xMin]] [micron [$bbox yMin]]]
      }
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pins] -location $location \
        -buffer_name top_clock_delay -net_name top_clock_delay]
      lappend added [get_full_name $buffer]
      incr index
    }
    estimate_parasitics -placement
    set before $early
    set top_mean [top_register_mean $port]
    set early [expr {$latest - $top_mean}]
    if {abs($early) > abs($before)} {
      # the level overshot by more than it gained
      if {[llength $added]} {
        remove_buffers {*}$added
      }
      estimate_parasitics -placement
      set top_mean [top_register_mean $port]
      set early [expr {$latest - $top_mean}]
      break
    }
    incr levels
    puts "clock: top registers delayed by level $levels, [llength $added] buffers, mean [format %.1f $top_mean] ps"
  }
  puts "clock: top registers [format %+.1f [expr {-$early}]] ps from the latest partition's flip-flops after $levels delay levels"
}

proc balance_partition_clocks {port buffer_cell tolerance} {
  global block_views
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  estimate_parasitics -placement
  delay_top_registers $port $buffer_cell $tolerance

  set total 0.0
  set count 0
  foreach inst [[block] getInsts] {
    if {![master_is_register [$inst getMaster]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![leaf_reaches_port [$iterm getNet] $port]} {
      continue
    }
    set total [expr {$total + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "no register of the top on the $port tree"
  }
  set top_mean [expr {$total / $count}]
  puts "clock: $count top registers clocked at [format %.1f $top_mean] ps on the mean"

  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![info exists block_views([$master getName])]} {
      continue
    }
    set lib $block_views([$master getName]).slow.lib
    set pin [get_pins [$inst getName]/$port]
    set chain {}
    while {1} {
      set arrival [get_property $pin arrival_max_rise]
      set insertion [view_insertion $lib [get_property $pin slew_max_rise]]
      set late [expr {$top_mean - $arrival - $insertion}]
      if {[llength $chain] && abs($late) > abs($before)} {
        # the last buffer overshot by more than it gained
        remove_buffers [lindex $chain end]
        set chain [lrange $chain 0 end-1]
        estimate_parasitics -placement
        set late $before
        break
      }
      if {$late <= $tolerance || [llength $chain] >= 12} {
        break
      }
      set before $late
      set iterm [$inst findITerm $port]
      lassign [$iterm getAvgXY] found pin_x pin_y
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] \
        -location [list [micron $pin_x] [micron $pin_y]] \
        -buffer_name [$inst getName]_clock_delay -net_name [$inst getName]_clock_delay]
      lappend chain [get_full_name $buffer]
      estimate_parasitics -placement
      puts "clock: [$inst getName] pin at [format %.1f $arrival] ps, flip-flops [format %+.1f [expr {-$late}]] ps from the top's mean, delay buffer [lindex $chain end]"
    }
    puts "clock: [$inst getName] [llength $chain] delay buffers, flip-flops [format %+.1f [expr {-$late}]] ps from the top's mean"
  }
  read_constraints
}
