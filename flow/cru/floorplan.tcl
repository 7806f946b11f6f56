# die and tracks
lassign $die_size width height
init_die $width $height $die_margin

# partitions
foreach {name master x y orient} $partitions {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  [[block] findInst $name] setPlacementStatus FIRM
}

# central channel
# The 9 um channel between cru_order and the top region carries the wires
# of the partition's 826 east pins into the top region, and at its south end
# meets the north row channel, where the crossbar's wires to the slices
# turn. Cells placed in it left the global route 2 to 7 tracks short there,
# so the placer keeps it free down to the row channel's floor. The top
# region has room to spare for them.
lassign $top_region region_west region_south region_east region_north
set central_channel [odb::dbBlockage_create [block] [dbu [expr {$region_west - 9}]] [dbu [expr {$region_south - $north_channel}]] \
  [dbu $region_west] [dbu $region_north]]
$central_channel setSoft

# The write-hazard buses leave the central channel westwards under the
# partition's south-east corner to reach its pins, so the row channel under
# those pins is kept free as well.
set hazard_turn [odb::dbBlockage_create [block] [dbu [expr {$region_west - 35}]] [dbu [expr {$region_south - $north_channel}]] \
  [dbu [expr {$region_west - 9}]] [dbu $region_south]]
$hazard_turn setSoft

# check and free ports
# Each check and free pin lies straight out from its pin on cru_order, on
# the same layer, so that these buses cross the 2 um margin without a bend.
set check_ports {}
foreach bus [bus_names {^chk}] {
  lappend check_ports {*}[bus_bits $bus]
}
place_pins_facing $check_ports west
set free_ports {}
foreach bus [bus_names {^free_}] {
  lappend free_ports {*}[bus_bits $bus]
}
place_pins_facing $free_ports north

# AXI4 ports
# The south row's AXI4 pins lie under their slices on M5. The north row's
# buses run south over the south row on M7, and their pins lie under their
# own slice's pins on M7.
foreach slice {0 1 2 3} {
  set ports {}
  foreach bus [bus_names "^axi${slice}_"] {
    lappend ports {*}[bus_bits $bus]
  }
  if {$slice < 2} {
    place_pins_facing $ports south M7
  } else {
    place_pins_facing $ports south
  }
}

# write-hazard ports
# The write-hazard pins lie at the middle of the south edge, under the
# central channel that takes their buses north to cru_order.
set hazard_ports {}
for {set port 0} {$port < 2} {incr port} {
  foreach bus [bus_names "^whz${port}_"] {
    lappend hazard_ports {*}[bus_bits $bus]
  }
}
set middle [expr {$width / 2}]
place_pin_span $hazard_ports {M5} south [expr {$middle - 4.2}] [expr {$middle + 4.2}]

# APB port
# The APB pins lie on the north edge over the top region, where the bridge
# and the configuration registers are.
lassign $top_region region_west region_south region_east region_north
set apb_ports {}
foreach bus [bus_names {^apb_}] {
  lappend apb_ports {*}[bus_bits $bus]
}
place_pin_span $apb_ports M5 north [expr {$region_west + 60}] [expr {$region_west + 100}]

# clocks, resets and scan
# These lie on the east edge of the top region, which keeps them well clear
# of the southern band that B0 gives up.
set east_ports {}
foreach bus {scan_in rst_n clk scan_en pclk presetn scan_out} {
  lappend east_ports {*}[bus_bits $bus]
}
place_pin_span $east_ports {M4 M6} east [expr {$region_north - 20}] [expr {$region_south + 20}]

# taps
# Rows come within one row of the partitions' north and south edges, so
# that the margins over cru_order and under the slices hold the port
# buffers. Their pins there are on M5 and M7, above the rows' metal.
cut_rows_and_place_taps $macro_halo 0.27

# west margin
# The check pins of cru_order face the die's west edge across 4.6 um, which
# the tap placement leaves without rows.
set order_box [[[block] findInst u_order] getBBox]
set core [[block] getCoreArea]
add_margin_rows west_margin [micron [$core xMin]] [expr {[micron [$order_box yMin]] - 0.27}] \
  [expr {[micron [$order_box xMin]] - 0.54}] [expr {[micron [$order_box yMax]] + 0.27}]

# power grid
connect_supplies
add_cell_grid core M9
add_top_grid core
add_partition_grid
pdngen
