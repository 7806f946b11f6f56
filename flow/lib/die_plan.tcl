set die_size {285 467.096}
set die_margin 2

# partition outlines
set partition_size(cru_order) {136 123}
set partition_size(cru_slice) {136 158}

# The south row channel is 10 um and the central channel 9 um. The north row
# channel is 12.096 um, because the wires to the 294 north pins of u_slice0 run along it
# from the east to its pins, and at 10 um the global route was two tracks
# short there; 12.096 um is a whole number of M4 and M6 pitches, so the
# tracks of cru_order still meet the top's. The north row is flush with the
# core's north edge, and the 2 um left over lie under the south row.
set north_channel 12.096
set partitions {
  u_order  cru_order   2 342.096 R0
  u_slice0 cru_slice   2 172 R0
  u_slice1 cru_slice 147 172 MY
  u_slice2 cru_slice   2   4 R0
  u_slice3 cru_slice 147   4 MY
}
set top_region {147 342.096 283 465.096}

# B0 gives up this band, so no north, west or east pin of the die may lie
# in it.
set south_band [expr {0.04 * [lindex $die_size 1]}]

proc partition_placements {master} {
  global partitions
  set found {}
  foreach {name cell x y orient} $partitions {
    if {$cell eq $master} {
      lappend found [list $name $x $y $orient]
    }
  }
  return $found
}
