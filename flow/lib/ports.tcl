# Port buffers of the top that sit between a die pin and a partition pin
# are placed in pin order in the rows between the two, as near the die pin
# as the rows allow. Each is held FIRM and kept as it is.

proc is_buffer_master {master} {
  return [expr {[$master findMTerm A] ne "NULL" && [$master findMTerm Y] ne "NULL"
                && [llength [$master getMTerms]] <= 4 && [string match BUF* [$master getName]]}]
}

# other signal pins of a net than the given one
proc net_other_iterms {net iterm} {
  set found {}
  foreach other [$net getITerms] {
    if {$other ne $iterm && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
      lappend found $other
    }
  }
  return $found
}

# {bterm buffer partition_iterm} of every port whose buffer meets a
# partition pin and nothing else
proc partition_port_buffers {} {
  set found {}
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
      continue
    }
    set buffer [[lindex $iterms 0] getInst]
    if {![is_buffer_master [$buffer getMaster]]} {
      continue
    }
    set far_pin [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
    set far_iterm [$buffer findITerm $far_pin]
    set far_net [$far_iterm getNet]
    if {$far_net eq "NULL" || [llength [$far_net getBTerms]] != 0} {
      continue
    }
    set others [net_other_iterms $far_net $far_iterm]
    if {[llength $others] != 1 || ![[[[lindex $others 0] getInst] getMaster] isBlock]} {
      continue
    }
    lappend found [list $bterm $buffer [lindex $others 0]]
  }
  return $found
}

# the edge of the die that a port lies on
proc port_edge {bterm} {
  set die [[block] getDieArea]
  set box [$bterm getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set edge west
  set nearest 1e18
  foreach {name distance} $distances {
    if {$distance < $nearest} {
      set edge $name
      set nearest $distance
    }
  }
  return $edge
}

# The margin between a die pin and the nearest partition edge that faces
# it, as {x0 y0 x1 y1} in database units, and a window along the edge.
proc port_margin {bterm edge window} {
  set core [[block] getCoreArea]
  set box [$bterm getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] x0 y0 x1 y1
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set outline [$inst getBBox]
    switch $edge {
      west {
        if {$y >= [$outline yMin] && $y <= [$outline yMax]} {set x1 [expr {min($x1, [$outline xMin])}]}
      }
      east {
        if {$y >= [$outline yMin] && $y <= [$outline yMax]} {set x0 [expr {max($x0, [$outline xMax])}]}
      }
      south {
        if {$x >= [$outline xMin] && $x <= [$outline xMax]} {set y1 [expr {min($y1, [$outline yMin])}]}
      }
      north {
        if {$x >= [$outline xMin] && $x <= [$outline xMax]} {set y0 [expr {max($y0, [$outline yMax])}]}
      }
    }
  }
  if {$edge in {west east}} {
    return [list $x0 [expr {max($y0, $y - $window)}] $x1 [expr {min($y1, $y + $window)}]]
  }
  return [list [expr {max($x0, $x - $window)}] $y0 [expr {min($x1, $x + $window)}] $y1]
}

if {![info exists port_buffer_window]} {
  set port_buffer_window 20
}

# rows as {name row xMin yMin xMax yMax}, and the occupied spans of each
proc row_occupancy {} {
  global row_spans row_table
  array unset row_spans
  set row_table {}
  set rows_at {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set name [$row getName]
    set row_spans($name) {}
    lappend row_table [list $name $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict lappend rows_at [$box yMin] [list $name [$box xMin] [$box xMax]]
  }
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $rows_at [$box yMin]]} {
      continue
    }
    foreach entry [dict get $rows_at [$box yMin]] {
      lassign $entry name row_x0 row_x1
      if {[$box xMin] < $row_x1 && [$box xMax] > $row_x0} {
        lappend row_spans($name) [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# cells of a row that lie within a distance of a span
proc span_crowd {row_name x0 x1 distance} {
  global row_spans
  set count 0
  foreach span $row_spans($row_name) {
    lassign $span from to
    if {$x0 - $distance < $to && $x1 + $distance > $from} {
      incr count
    }
  }
  return $count
}

proc span_is_free {row_name x0 x1} {
  global row_spans
  foreach span $row_spans($row_name) {
    lassign $span from to
    if {$x0 < $to && $x1 > $from} {
      return 0
    }
  }
  return 1
}

# Free place for a cell of the given width in the rows inside a margin,
# near a target point: returns {row x name} or an empty list. Distance
# along the edge counts ten times distance across it, and each cell within
# a cell's width counts as far as that width, so that the buffers spread
# over the margin's rows rather than packing the rows at the pins.
proc free_place {margin width target_x target_y site_width} {
  global row_table
  lassign $margin x0 y0 x1 y1
  set best {}
  set best_cost 1e18
  foreach entry $row_table {
    lassign $entry name row box_x0 box_y0 box_x1 box_y1
    if {$box_y0 < $y0 || $box_y1 > $y1 || $box_x1 <= $x0 || $box_x0 >= $x1} {
      continue
    }
    set row_x0 [expr {max($box_x0, $box_x0 + int(ceil(($x0 - $box_x0) / double($site_width))) * $site_width)}]
    set row_x1 [expr {min($box_x1, $x1)}]
    set row_y [expr {($box_y0 + $box_y1) / 2}]
    if {0.1 * abs($row_y - $target_y) >= $best_cost} {
      continue
    }
    set start [expr {$box_x0 + int(round(($target_x - $width / 2 - $box_x0) / double($site_width))) * $site_width}]
    set start [expr {min(max($start, $row_x0), $row_x1 - $width)}]
    for {set step 0} {$step < 400} {incr step} {
      set found 0
      foreach x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
        if {$x < $row_x0 || $x + $width > $row_x1} {
          continue
        }
        if {[span_is_free $name $x [expr {$x + $width}]]} {
          set crowd [span_crowd $name $x [expr {$x + $width}] $width]
          set cost [expr {abs($x + $width / 2 - $target_x) + 0.1 * abs($row_y - $target_y) + $crowd * $width}]
          if {$cost < $best_cost} {
            set best [list $row $x $name]
            set best_cost $cost
          }
          set found 1
        }
      }
      if {$found} {
        break
      }
    }
  }
  return $best
}

proc place_partition_port_buffers {window} {
  global row_spans
  set buffers [partition_port_buffers]
  if {[llength $buffers] == 0} {
    return
  }
  row_occupancy
  set window [dbu $window]

  # pin order along each edge
  set ordered {}
  foreach item $buffers {
    lassign $item bterm buffer iterm
    set edge [port_edge $bterm]
    set box [$bterm getBBox]
    set position [expr {$edge in {west east} ? [$box yCenter] : [$box xCenter]}]
    lappend ordered [list $edge $position $bterm $buffer]
  }
  set ordered [lsort -integer -index 1 $ordered]

  set counts {}
  foreach item $ordered {
    lassign $item edge position bterm buffer
    set box [$bterm getBBox]
    set margin [port_margin $bterm $edge $window]
    set master [$buffer getMaster]
    set place [free_place $margin [$master getWidth] [$box xCenter] [$box yCenter] [[$master getSite] getWidth]]
    if {[llength $place] == 0} {
      error "no room for the buffer of port [$bterm getName] between its pin and the partition"
    }
    lassign $place row x row_name
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x [[$row getBBox] yMin]
    $buffer setPlacementStatus FIRM
    lappend row_spans($row_name) [list $x [expr {$x + [$master getWidth]}]]
    dict incr counts $edge
  }
  foreach item $buffers {
    set_dont_touch [[lindex $item 1] getName]
  }
  puts "placement: port buffers beside their pins, [join [lmap {edge count} $counts {format "%d %s" $count $edge}] {, }]"
}
