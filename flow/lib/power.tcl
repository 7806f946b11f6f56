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
