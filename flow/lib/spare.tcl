# Spare cells of a B0 level, for metal-only changes after tape-out. Each
# island is a small block of cells in a few rows beside the registers that
# name it, placed after global placement and fixed, so that detailed
# placement moves the logic around it. Every input is tied, every output is
# left open, and the flip-flops are held in reset with their clock pins
# tied low, so that none of them is a clock sink or a scan cell.

# kinds of spare cell: master and the pins tied high, any other input
# being tied low
set spare_kinds {
  inv   INVx2_ASAP7_75t_L       {}
  buf   BUFx2_ASAP7_75t_L       {}
  nand2 NAND2x1_ASAP7_75t_L     {}
  nor2  NOR2x1_ASAP7_75t_L      {}
  aoi21 AOI21x1_ASAP7_75t_L     {}
  oai21 OAI21x1_ASAP7_75t_L     {}
  xor2  XOR2x1_ASAP7_75t_L      {}
  ao22  AO22x1_ASAP7_75t_L      {}
  dff   DFFASRHQNx1_ASAP7_75t_L {SETN}
}

proc spare_kind {kind} {
  global spare_kinds
  foreach {name master high} $spare_kinds {
    if {$name eq $kind} {
      return [list $master $high]
    }
  }
  error "no spare cell kind $kind"
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  return $master
}

# Centres of the placed cells that an anchor names, as x and y lists. An
# anchor is a list of name patterns, where port:PATTERN stands for the
# cells on the nets of the matching ports, optionally with the part and
# the number of parts: the cells are then cut into that many equal groups
# along their longer spread, and only one group is kept.
proc anchor_points {anchor} {
  lassign $anchor patterns part parts
  set points {}
  foreach inst [[block] getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set name [plain_name $inst]
    foreach pattern $patterns {
      if {![string match port:* $pattern] && [string match $pattern $name]} {
        set box [$inst getBBox]
        lappend points [list [$box xCenter] [$box yCenter]]
        break
      }
    }
  }
  foreach pattern $patterns {
    if {![string match port:* $pattern]} {
      continue
    }
    foreach bterm [[block] getBTerms] {
      if {![string match [string range $pattern 5 end] [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
          set box [$inst getBBox]
          lappend points [list [$box xCenter] [$box yCenter]]
        }
      }
    }
  }
  if {$parts ne "" && [llength $points]} {
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set size [expr {double([llength $points]) / $parts}]
    set points [lrange $points [expr {int($part * $size)}] [expr {int(($part + 1) * $size) - 1}]]
  }
  return [list [lmap point $points {lindex $point 0}] [lmap point $points {lindex $point 1}]]
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Rows by height, each with the spans that fixed cells, firm cells and
# placement blockages take. Cells that global placement left are not
# counted, since detailed placement moves them.
proc spare_row_map {} {
  global spare_rows spare_taken
  array unset spare_rows
  array unset spare_taken
  foreach row [[block] getRows] {
    set box [$row getBBox]
    lappend spare_rows([$box yMin]) [list [$box xMin] [$box xMax] $row]
    set spare_taken([$box yMin]) {}
  }
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    spare_take [$inst getBBox]
  }
  foreach blockage [[block] getBlockages] {
    spare_take [$blockage getBBox]
  }
}

proc spare_take {box} {
  global spare_taken
  set height [spare_row_height]
  set origin [[block] getCoreArea]
  set origin [$origin yMin]
  set first [expr {$origin + (([$box yMin] - $origin) / $height) * $height}]
  for {set y $first} {$y < [$box yMax]} {incr y $height} {
    if {[info exists spare_taken($y)]} {
      lappend spare_taken($y) [list [$box xMin] [$box xMax]]
    }
  }
}

proc spare_row_height {} {
  global site
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
      return [$found getHeight]
    }
  }
  error "no site $site"
}

proc spare_site_width {} {
  global site
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
      return [$found getWidth]
    }
  }
  error "no site $site"
}

# the row at height y that holds the span x0 to x1 whole, free of taken spans
proc spare_row_fits {y x0 x1} {
  global spare_rows spare_taken
  if {![info exists spare_rows($y)]} {
    return ""
  }
  set holder ""
  foreach entry $spare_rows($y) {
    lassign $entry row_x0 row_x1 row
    if {$x0 >= $row_x0 && $x1 <= $row_x1} {
      set holder $row
    }
  }
  if {$holder eq ""} {
    return ""
  }
  foreach span $spare_taken($y) {
    lassign $span from to
    if {$x0 < $to && $x1 > $from} {
      return ""
    }
  }
  return $holder
}

# Cells of an island packed into rows of the given width in sites: a list
# of {row_index offset_in_sites kind master}, or empty if more rows are
# needed. A free site is left between cells to ease pin access.
proc spare_pack {cells width rows} {
  set site_width [spare_site_width]
  set packed {}
  set row 0
  set offset 0
  foreach cell $cells {
    lassign $cell kind master
    set sites [expr {[$master getWidth] / $site_width}]
    if {$offset > 0 && $offset + $sites > $width} {
      incr row
      set offset 0
    }
    if {$row >= $rows || $sites > $width} {
      return {}
    }
    lappend packed [list $row $offset $kind $master]
    incr offset [expr {$sites + 1}]
  }
  return $packed
}

# Nearest free window of rows x sites to a point, searched outwards from
# the row nearest the point: {x y} of its south-west corner, or empty.
proc spare_window {target_x target_y rows sites} {
  global spare_rows
  set height [spare_row_height]
  set site_width [spare_site_width]
  set width [expr {$sites * $site_width}]
  set heights [lsort -integer [array names spare_rows]]
  set best {}
  set best_cost 1e18
  foreach y $heights {
    set dy [expr {abs($y + $rows * $height / 2 - $target_y)}]
    if {$dy >= $best_cost} {
      continue
    }
    foreach entry $spare_rows($y) {
      lassign $entry row_x0 row_x1 row
      set start [expr {$row_x0 + round(($target_x - $width / 2 - $row_x0) / double($site_width)) * $site_width}]
      set start [expr {min(max($start, $row_x0), $row_x1 - $width)}]
      for {set step 0} {$step * $site_width < $best_cost - $dy} {incr step} {
        set found 0
        foreach x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
          if {$x < $row_x0 || $x + $width > $row_x1} {
            continue
          }
          set fits 1
          for {set index 0} {$index < $rows} {incr index} {
            if {[spare_row_fits [expr {$y + $index * $height}] $x [expr {$x + $width}]] eq ""} {
              set fits 0
              break
            }
          }
          if {$fits} {
            set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
            if {$cost < $best_cost} {
              set best [list $x $y]
              set best_cost $cost
            }
            set found 1
          }
        }
        if {$found || $x < $row_x0 - $width} {
          break
        }
      }
    }
  }
  return $best
}

proc spare_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
  }
  return $net
}

# One island: its cells in mix order, each kind numbered from 0, with a
# tie-low and a tie-high cell of its own.
proc place_spare_island {island anchor mix rows} {
  global tie_masters
  lassign [anchor_points $anchor] xs ys
  if {[llength $xs] == 0} {
    error "spare island $island: no placed cell matches $anchor"
  }
  set target_x [median $xs]
  set target_y [median $ys]

  set cells {}
  foreach {kind count} $mix {
    lassign [spare_kind $kind] master_name high
    set master [find_master $master_name]
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $kind $master]
    }
  }
  lassign $tie_masters high_name low_name
  lappend cells [list tiehi [find_master $high_name]] [list tielo [find_master $low_name]]

  set site_width [spare_site_width]
  set total 0
  foreach cell $cells {
    incr total [expr {[[lindex $cell 1] getWidth] / $site_width + 1}]
  }
  set width [expr {int(ceil($total / double($rows)))}]
  while {[llength [set packed [spare_pack $cells $width $rows]]] == 0} {
    incr width
  }
  set place [spare_window $target_x $target_y $rows $width]
  if {[llength $place] == 0} {
    error "spare island $island: no free window of $rows rows by $width sites"
  }
  lassign $place x0 y0

  set low [spare_net spare_${island}_low]
  set high [spare_net spare_${island}_high]
  set numbers [dict create]
  set placed {}
  set height [spare_row_height]
  foreach item $packed {
    lassign $item row offset kind master
    if {$kind in {tiehi tielo}} {
      set name spare_${island}_$kind
    } else {
      dict incr numbers $kind
      set name spare_${island}_${kind}_[expr {[dict get $numbers $kind] - 1}]
    }
    set inst [odb::dbInst_create [block] $master $name]
    set x [expr {$x0 + $offset * $site_width}]
    set y [expr {$y0 + $row * $height}]
    set holder [spare_row_fits $y $x [expr {$x + [$master getWidth]}]]
    $inst setOrient [$holder getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    spare_take [$inst getBBox]
    lappend placed [list $inst $kind]
  }

  # inputs tied, ties and gates kept from repair
  foreach item $placed {
    lassign $item inst kind
    if {$kind eq "tielo"} {
      [$inst findITerm L] connect $low
    } elseif {$kind eq "tiehi"} {
      [$inst findITerm H] connect $high
    } else {
      set tied_high [lindex [spare_kind $kind] 1]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        $iterm connect [expr {[$mterm getName] in $tied_high ? $high : $low}]
      }
    }
    if {$kind ne "dff"} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  return [list [llength $placed] [format "%.1f %.1f" [micron $x0] [micron $y0]]]
}

# islands: {name rows anchor {kind count ...}} each
proc place_spare_islands {islands} {
  spare_row_map
  set total 0
  foreach island $islands {
    lassign $island name rows anchor mix
    lassign [place_spare_island $name $anchor $mix $rows] count corner
    puts "spare cells: island $name, $count cells at $corner um"
    incr total $count
  }
  puts "spare cells: $total in [llength $islands] islands"
}
