# die and tracks
lassign $partition_size(cru_slice) width height
init_die $width $height $core_margin
align_pin_tracks cru_slice $pin_layers

# SRAMs
# Two 84 um SRAMs do not fit one above the other in the slice's 158 um, and
# turned by 90 degrees their M4 pins would lie across the M4 tracks. The
# macros therefore stay upright and the four data SRAMs stand in one row
# under the north edge, starting at the west (outer) edge. The two ways of a
# bank face each other across a channel that holds the tag compare, the
# nibble and way select and the bump datapath, and the two banks stand back
# to back. Each tag SRAM stands under the outer way of its bank and faces the
# same logic. The south third is left to the AXI4 port, the miss and the
# writeback buffers.
set core [[block] getCoreArea]
set west [micron [$core xMin]]
set north [micron [$core yMax]]
set data_master [[ord::get_db] findMaster fakeram_256x128]
set tag_master [[ord::get_db] findMaster fakeram_256x64]
set sram_width [micron [$data_master getWidth]]
set data_y [snap_down [expr {$north - [micron [$data_master getHeight]]}] 0.048]
set tag_y [expr {$data_y - $sram_gap - [micron [$tag_master getHeight]]}]

set x $west
foreach bank {0 1} {
  set ways [bank_srams fakeram_256x128 $bank]
  set tags [bank_srams fakeram_256x64 $bank]
  if {[llength $ways] != 2 || [llength $tags] != 1} {
    error "bank $bank: expected two data SRAMs and one tag SRAM"
  }
  lassign $ways way0 way1
  place_sram $way0 $x $data_y MY
  set outer_x $x
  set x [expr {$x + $sram_width + $bank_channel}]
  place_sram $way1 $x $data_y R0
  set x [expr {$x + $sram_width}]

  # bank 0's tag stands under its way 0 at the west edge, bank 1's under
  # its way 1 at the east end of the row
  if {$bank == 0} {
    place_sram $tags $outer_x $tag_y MY
  } else {
    place_sram $tags [expr {$x - $sram_width}] $tag_y R0
  }

  # The SRAMs carry M4 up to their edges, so the banks stand a gap apart
  # to keep M4 spacing between their backs, as each tag SRAM does below its
  # data SRAM.
  set x [expr {$x + $sram_gap}]
}

# bank ports
# The bank ports lie at the east end of the north edge, bank 0 to the west
# of bank 1 as their logic is, and the clock, reset, scan and configuration
# ports at the corner.
set bank_buses [bus_names {^((req|rsp|evt)_[a-z_]+|miss_credit)$}]
set north_ports {}
foreach bank {0 1} {
  foreach bus $bank_buses {
    lappend north_ports {*}[bus_slice $bus $bank 2]
  }
}
foreach bus {cfg_tag_base init_start slice_index rst clk scan_en scan_in scan_out} {
  lappend north_ports {*}[bus_bits $bus]
}
set pin_pitch 0.144
set first [expr {$width - 1.5 - $pin_pitch * ([llength $north_ports] - 1)}]
place_pin_row $north_ports M5 north $first $pin_pitch

# AXI4 port
# The five channels lie along the south edge in the order read address,
# read data, write address, write data and write response, centred.
set south_ports {}
foreach channel {ar r aw w b} {
  foreach bus [bus_names "^axi_${channel}\[a-z\]+\$"] {
    lappend south_ports {*}[bus_bits $bus]
  }
}
set pin_pitch 0.288
set first [expr {($width - $pin_pitch * ([llength $south_ports] - 1)) / 2}]
place_pin_row $south_ports M5 south $first $pin_pitch

# taps
cut_rows_and_place_taps $macro_halo

# power grid
connect_supplies
add_cell_grid core M6
add_sram_grid
pdngen
