set die_size {290.615 464.984}
# The core reaches within 0.54 um of the die edge, so that the port buffers
# have rows between each die pin and the partition pin that it faces.
set die_margin 0.54

# The chip's frame is that of A0: the die of A0 and the place of this
# revision's origin in it.
set chip_die_size $die_size
set chip_origin {0 0}

# partition outlines
set partition_size(cru_order) {136 123}
set partition_size(cru_slice) {136 158}

# The row channels are 10 um and 9.984 um and the central channel 9 um. The
# north row is flush with the core's north edge, and the 2 um left over lie
# under the south row. The die is 1.6 times as tall as wide, so it is wider
# than the partitions and channels need, and its west and east margins are
# 4.592 and 5.023 um. The north channel and the west offset are whole
# numbers of track pitches away from the places that the partitions were
# laid out for (M4 and M6 across, M5 upright), so every partition's tracks
# still meet the top's.
set north_channel 9.984
set partitions {
  u_order  cru_order   4.592 339.984 R0
  u_slice0 cru_slice   4.592 172     R0
  u_slice1 cru_slice 149.592 172     MY
  u_slice2 cru_slice   4.592   4     R0
  u_slice3 cru_slice 149.592   4     MY
}
set top_region {149.592 339.984 285.592 462.984}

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

# the reduced outline
if {[info exists revision] && $revision eq "B0"} {
  source [file join [file dirname [info script]] die_plan_b0.tcl]
}
