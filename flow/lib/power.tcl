proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# Rails on M1 and M2 under every row, M5 straps every 4.32 um and a pair of
# them on each side edge of the core, and M6 straps every 8.64 um. The M6
# straps are the partition's supply pins, which the top's M7 straps land on.
# The rails are 18 nm wide, about 28 ohm/um for M1 and M2 together, so a
# clock buffer near a row end that is fed from one side only drops several
# millivolts. At an M5 pitch of 8.64 um such row ends beside an SRAM or at
# the core edge lay up to 6.6 um from a strap of one net, and the slice
# dropped 1.4% and cru_order 1.7%.
proc add_cell_grid {grid pin_layers} {
  define_pdn_grid -name $grid -voltage_domains CORE -pins $pin_layers
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -pitch 4.32 -offset 2.16
  set core [[block] getCoreArea]
  set core_width [micron [expr {[$core xMax] - [$core xMin]}]]
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.12 -offset 0.12 \
    -pitch [expr {$core_width - 0.6}] -number_of_straps 2
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -pitch 8.64 -offset 2.16
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

# The SRAM supply pins are M4 bars across the whole macro, which M5 straps
# of the SRAM's own grid cross. The grid's halo keeps the core's M5 straps
# out of the SRAM and the strip beside it, where the router reaches the
# SRAM's M4 signal pins. With straps at 4.32 um, one of them fell in that
# strip and the global route overflowed there.
proc add_sram_grid {} {
  global sram_masters macro_halo
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells [join $sram_masters |] -halo $macro_halo
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 4.32 -offset 2.16
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}

# Bump sites of the processor's array over the block: each rail on a 50 um
# grid, VSS half a pitch off VDD in both directions, and the pattern centred
# on the A0 die. The array is fixed in the chip, so a revision whose die
# lies elsewhere in the chip's frame (chip_origin) takes the sites of that
# array that fall on it. Sites are returned in die coordinates.
proc bump_sites {net} {
  global chip_die_size chip_origin
  set pitch 50.0
  set step [expr {$pitch / 2}]
  lassign $chip_die_size chip_width chip_height
  lassign $chip_origin origin_x origin_y
  set die [[block] getDieArea]
  set width [micron [$die xMax]]
  set height [micron [$die yMax]]
  set x0 [expr {($chip_width - $step * floor(($chip_width - $step) / $step)) / 2}]
  set y0 [expr {($chip_height - $step * floor(($chip_height - $step) / $step)) / 2}]
  if {$net eq "VSS"} {
    set x0 [expr {$x0 + $step}]
    set y0 [expr {$y0 + $step}]
  }
  set sites {}
  for {set x $x0} {$x < $chip_width} {set x [expr {$x + $pitch}]} {
    for {set y $y0} {$y < $chip_height} {set y [expr {$y + $pitch}]} {
      set die_x [expr {$x - $origin_x}]
      set die_y [expr {$y - $origin_y}]
      if {$die_x > 0 && $die_x < $width && $die_y > 0 && $die_y < $height} {
        lappend sites [list $die_x $die_y]
      }
    }
  }
  return $sites
}

# The bump sites are written beside the layout as the feed points of the
# drop analysis, on M9, where each lands on a strap of its own net.
proc write_bump_sources {file} {
  set output [open $file w]
  puts $output {[power]}
  foreach net {VDD VSS} {
    set points [lmap site [bump_sites $net] {format {["M9", %.3f, %.3f]} {*}$site}]
    puts $output "sources.$net = \[[join $points {, }]\]"
  }
  close $output
}

# Top straps on M7, M8 and M9 over the whole die. M8 and M9 carry no signal,
# so they form a dense mesh: 1.8 um straps, VDD and VSS alternating every
# 5 um, so that every bump row and column of either rail lies on a strap of
# its own net. The partitions draw about 380 mA from each rail, which
# straps 25 um apart spread with more than the top's 2% of drop.
# The M6 to M7 and M8 to M9 vias get wider cut pitches because pdngen's
# default arrays break the kit's via spacing there.
proc add_top_grid {grid} {
  global build_dir
  set core [[block] getCoreArea]
  set mesh_pitch 10.0
  lassign [lindex [bump_sites VDD] 0] bump_x bump_y
  set offset_x [expr {fmod($bump_x - [micron [$core xMin]], $mesh_pitch)}]
  set offset_y [expr {fmod($bump_y - [micron [$core yMin]], $mesh_pitch)}]
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
  add_pdn_stripe -grid $grid -layer M8 -width 1.8 -pitch $mesh_pitch -offset $offset_y -starts_with POWER
  add_pdn_stripe -grid $grid -layer M9 -width 1.8 -pitch $mesh_pitch -offset $offset_x -starts_with POWER
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
  write_bump_sources $build_dir/bumps.toml
}

# The partitions bring their supply out as M6 straps, which the top's M7
# straps cross.
proc add_partition_grid {} {
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {cru_order cru_slice} -halo 0
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
}
