source $flow_dir/lib/die_plan.tcl

# The core is the margin's box, widened to the next site and row, so that
# blocks placed on the margin lie inside it.
# margins: one for every side, or west, south, east and north
proc init_die {width height margins} {
  global site
  if {[llength $margins] == 1} {
    set margins [lrepeat 4 $margins]
  }
  lassign $margins west south east north
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
      set site_width [micron [$found getWidth]]
      set row_height [micron [$found getHeight]]
    }
  }
  set core [list \
    [expr {floor($west / $site_width + 1e-6) * $site_width}] \
    [expr {floor($south / $row_height + 1e-6) * $row_height}] \
    [expr {ceil(($width - $east) / $site_width - 1e-6) * $site_width}] \
    [expr {ceil(($height - $north) / $row_height - 1e-6) * $row_height}]]
  initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site $site
  source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
}

proc track_grid {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  return [[block] findTrackGrid $layer]
}

# A partition carries pins on these layers. Their tracks are moved so that
# they fall on the top's tracks at every placement of the partition, mirrored
# ones included, and the top reaches each pin without a jog.
proc align_pin_tracks {master layers} {
  global partition_size
  set width [dbu [lindex $partition_size($master) 0]]
  foreach layer_name $layers {
    set grid [track_grid $layer_name]
    set vertical [expr {[[[ord::get_db_tech] findLayer $layer_name] getDirection] eq "VERTICAL"}]
    if {$vertical} {
      lassign [$grid getGridPatternX 0] top_origin count pitch
    } else {
      lassign [$grid getGridPatternY 0] top_origin count pitch
    }
    set offsets {}
    foreach placement [partition_placements $master] {
      lassign $placement name x y orient
      if {!$vertical} {
        lappend offsets [expr {($top_origin - [dbu $y]) % $pitch}]
      } elseif {$orient eq "MY"} {
        lappend offsets [expr {([dbu $x] + $width - $top_origin) % $pitch}]
      } else {
        lappend offsets [expr {($top_origin - [dbu $x]) % $pitch}]
      }
    }
    if {[llength [lsort -unique $offsets]] != 1} {
      error "$layer_name tracks of $master cannot meet the top's at every placement: offsets $offsets"
    }
    set offset [micron [lindex $offsets 0]]
    lassign [$grid getGridPatternX 0] x_origin x_count x_pitch
    lassign [$grid getGridPatternY 0] y_origin y_count y_pitch
    odb::dbTrackGrid_destroy $grid
    if {$vertical} {
      make_tracks $layer_name -x_offset $offset -x_pitch [micron $x_pitch] \
        -y_offset [micron $y_origin] -y_pitch [micron $y_pitch]
    } else {
      make_tracks $layer_name -x_offset [micron $x_origin] -x_pitch [micron $x_pitch] \
        -y_offset $offset -y_pitch [micron $y_pitch]
    }
  }
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Macro origins are kept on the M4 track grid so that the SRAM pins, which
# are all on M4, lie on tracks.
proc place_sram {inst x y orient} {
  set x [snap_down $x 0.054]
  set y [snap_down $y 0.048]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Places ports in the given order along one edge, from start in steps of
# pitch (negative to run west or south).
proc place_pin_row {ports layer edge start pitch} {
  lassign [list [micron [[[block] getDieArea] xMax]] [micron [[[block] getDieArea] yMax]]] width height
  set position $start
  foreach port $ports {
    switch $edge {
      north {set location [list $position $height]}
      south {set location [list $position 0]}
      west {set location [list 0 $position]}
      east {set location [list $width $position]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

# Spreads ports in order over a stretch of one edge, from start to end, on
# one or more layers. Each layer takes pins in proportion to its track
# density, so that every layer's tracks are used alike, and each pin goes to
# the layer whose next place comes first.
proc place_pin_span {ports layers edge start end} {
  set tracks 0.0
  foreach layer_name $layers {
    set grid [track_grid $layer_name]
    if {$edge in {west east}} {
      lassign [$grid getGridPatternY 0] origin count pitch
    } else {
      lassign [$grid getGridPatternX 0] origin count pitch
    }
    set pitch_of($layer_name) [micron $pitch]
    set tracks [expr {$tracks + 1.0 / $pitch_of($layer_name)}]
  }
  set span [expr {abs($end - $start)}]
  set direction [expr {$end >= $start ? 1 : -1}]
  set factor [expr {$span * $tracks / max(1, [llength $ports])}]
  foreach layer_name $layers {
    set step($layer_name) [expr {$factor * $pitch_of($layer_name)}]
    set next($layer_name) [expr {$step($layer_name) / 2}]
  }
  lassign [list [micron [[[block] getDieArea] xMax]] [micron [[[block] getDieArea] yMax]]] width height
  foreach port $ports {
    set layer_name [lindex $layers 0]
    foreach candidate $layers {
      if {$next($candidate) < $next($layer_name)} {
        set layer_name $candidate
      }
    }
    set position [expr {$start + $direction * $next($layer_name)}]
    set next($layer_name) [expr {$next($layer_name) + $step($layer_name)}]
    switch $edge {
      north {set location [list $position $height]}
      south {set location [list $position 0]}
      west {set location [list 0 $position]}
      east {set location [list $width $position]}
    }
    place_pin -pin_name $port -layer $layer_name -location $location -force_to_die_boundary
  }
}

# bits of a flat bus, lowest first
proc bus_bits {name} {
  set bits {}
  foreach bterm [[block] getBTerms] {
    set port [$bterm getName]
    set index 0
    regexp {\[(\d+)\]$} $port -> index
    regsub {\[\d+\]$} $port {} base
    if {$base eq $name} {
      lappend bits [list $index $port]
    }
  }
  if {[llength $bits] == 0} {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# names of the buses whose name matches a pattern, in order
proc bus_names {pattern} {
  set names {}
  foreach bterm [[block] getBTerms] {
    regsub {\[\d+\]$} [$bterm getName] {} name
    if {[regexp $pattern $name]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

# the bits of one lane or bank of a flat bus
proc bus_slice {name index lanes} {
  set bits [bus_bits $name]
  set width [expr {[llength $bits] / $lanes}]
  return [lrange $bits [expr {$index * $width}] [expr {($index + 1) * $width - 1}]]
}

# centre and layer of the partition pin on the net of a top port
proc partition_pin {port} {
  set net [[[block] findBTerm $port] getNet]
  if {$net eq "NULL"} {
    error "port $port has no net"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      set mpin [lindex [[$iterm getMTerm] getMPins] 0]
      set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
      return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] \
                   [micron [expr {([$box yMin] + [$box yMax]) / 2}]] $layer]
    }
  }
  error "port $port reaches no partition pin"
}

# Puts each top port on the die edge straight out from the partition pin
# that it feeds, on the same layer unless one is given.
proc place_pins_facing {ports edge {layer ""}} {
  lassign [list [micron [[[block] getDieArea] xMax]] [micron [[[block] getDieArea] yMax]]] width height
  foreach port $ports {
    lassign [partition_pin $port] x y pin_layer
    if {$layer ne ""} {
      set pin_layer $layer
    }
    switch $edge {
      north {set location [list $x $height]}
      south {set location [list $x 0]}
      west {set location [list 0 $y]}
      east {set location [list $width $y]}
    }
    place_pin -pin_name $port -layer $pin_layer -location $location -force_to_die_boundary
  }
}

proc cut_rows_and_place_taps {halo {halo_y ""}} {
  global tap_master
  if {$halo_y eq ""} {
    set halo_y $halo
  }
  tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo_y -row_min_width 14
}

# Rows in a rectangle of the core that the tap placement left out, on the
# core's row grid and with its orientation pattern, each with a tap at its
# west end.
proc add_margin_rows {name x0 y0 x1 y1} {
  global site tap_master
  set core [[block] getCoreArea]
  set row_site "NULL"
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
      set row_site $found
    }
  }
  set site_width [$row_site getWidth]
  set row_height [$row_site getHeight]
  set first [expr {int(ceil(([dbu $y0] - [$core yMin]) / double($row_height)))}]
  set last [expr {int(floor(([dbu $y1] - [$core yMin]) / double($row_height))) - 1}]
  set x [expr {[$core xMin] + int(ceil(([dbu $x0] - [$core xMin]) / double($site_width))) * $site_width}]
  set sites [expr {([dbu $x1] - $x) / $site_width}]
  set tap [[ord::get_db] findMaster $tap_master]
  set count 0
  for {set index $first} {$index <= $last} {incr index} {
    set y [expr {[$core yMin] + $index * $row_height}]
    set orient [expr {$index % 2 ? "MX" : "R0"}]
    odb::dbRow_create [block] ${name}_$index $row_site $x $y $orient HORIZONTAL $sites $site_width
    set inst [odb::dbInst_create [block] $tap ${name}_tap_$index]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr count
  }
  puts "floorplan: $count rows of $sites sites in $name"
}
