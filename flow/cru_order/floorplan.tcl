# die and tracks
lassign $partition_size(cru_order) width height
init_die $width $height $core_margin
align_pin_tracks cru_order $pin_layers

# check ports
# The 1,192 check pins face the clusters on the west edge, on M4 and M6,
# port 0 at the north end.
set west_ports {}
for {set port 0} {$port < 8} {incr port} {
  foreach bus {chk_valid chk_ready chk_cap chk_tag chk_id chk_rsp_valid chk_rsp_id chk_rsp_revoke} {
    lappend west_ports {*}[bus_slice $bus $port 8]
  }
}
place_pin_span $west_ports {M4 M6} west [expr {$height - 1.5}] 1.5

# free port
# The free port lies on the north edge, above the free queue and the bump
# sequencer at the middle of the partition.
set north_ports {}
foreach bus [bus_names {^free_}] {
  lappend north_ports {*}[bus_bits $bus]
}
place_pin_span $north_ports M5 north [expr {$width / 2 - 20}] [expr {$width / 2 + 20}]

# write-hazard ports
# The write-hazard buses come up the central channel from the middle of the
# die's south edge, so their pins sit at the east end of the south edge.
set south_ports {}
for {set port 0} {$port < 2} {incr port} {
  foreach bus {whz_valid whz_ready whz_addr whz_grant} {
    lappend south_ports {*}[bus_slice $bus $port 2]
  }
}
place_pin_span $south_ports M5 south [expr {$width - 6}] [expr {$width - 29.5}]

# crossbar and bank ports
# The east edge faces the crossbar at the west end of the top region:
# configuration and events at the north, then the lane, sequencer and grant
# buses to the crossbar, and the slices' responses at the south, where the
# slices lie.
set east_ports {}
foreach bus [concat [bus_names {^cfg_}] status_idle [bus_names {^evt_}]] {
  lappend east_ports {*}[bus_bits $bus]
}
set lane_buses {lane_valid lane_set lane_tag lane_nibble lane_color lane_id lane_epoch}
for {set lane 0} {$lane < 8} {incr lane} {
  foreach bus $lane_buses {
    lappend east_ports {*}[bus_slice $bus $lane 8]
  }
}
foreach bus [concat [bus_names {^seq_}] [bus_names {^grant_}] clk rst scan_en scan_in scan_out] {
  lappend east_ports {*}[bus_bits $bus]
}
set bank_buses [lsearch -all -inline -not [bus_names {^bank_}] bank_miss_credit]
for {set bank 0} {$bank < 8} {incr bank} {
  foreach bus [concat bank_miss_credit $bank_buses] {
    lappend east_ports {*}[bus_slice $bus $bank 8]
  }
}
# Both spans stop 6 um short of the south-east corner, because with pins of
# both edges in the corner's routing cell the top's global route was a track
# short there.
place_pin_span $east_ports {M4 M6} east [expr {$height - 1.5}] 6

# taps
cut_rows_and_place_taps $macro_halo

# power grid
connect_supplies
add_cell_grid core M6
pdngen
