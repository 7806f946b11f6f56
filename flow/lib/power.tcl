proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# Rails on M1 and M2 under every row, and straps on M5 and M6 every 8.64 um
# in each direction. The M6 straps are the partition's supply pins, which
# the top's M7 straps land on.
proc add_cell_grid {grid pin_layers} {
  define_pdn_grid -name $grid -voltage_domains CORE -pins $pin_layers
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -pitch 8.64 -offset 2.16
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -pitch 8.64 -offset 2.16
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

# The SRAM supply pins are M4 bars across the whole macro. The M5 straps of
# the cell grid run over the macros, and these vias join the two.
proc add_sram_grid {} {
  global sram_masters
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells [join $sram_masters |] -halo 0
  add_pdn_connect -grid sram -layers {M4 M5}
}

# Top straps on M7, M8 and M9 over the whole die. M9 carries the bump
# feeds, 50 um apart for each rail, so its straps and those of M8 repeat
# every 25 um. The M6 to M7 and M8 to M9 vias get wider cut pitches because
# pdngen's default arrays break the kit's via spacing there.
proc add_top_grid {grid} {
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
  add_pdn_stripe -grid $grid -layer M8 -width 1.6 -pitch 25.0 -offset 6.25
  add_pdn_stripe -grid $grid -layer M9 -width 1.6 -pitch 25.0 -offset 6.25
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# The partitions bring their supply out as M6 straps, which the top's M7
# straps cross.
proc add_partition_grid {} {
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {cru_order cru_slice} -halo 0
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
}
