source [file join [file dirname [info script]] .. cru setup.tcl]
set revision B0
array set block_views {
  cru_order build/cru_order/views/cru_order
  cru_slice build/cru_slice_b0/views/cru_slice
}

# spare cells
# Each island serves one late fix of a few gates: a changed decode term, a
# read field or constant, a missed enable (AO22x1 and an inverter make the
# 2:1 multiplexer that the library lacks) or a new state bit. The mixes and
# counts are derived in the plan, section "Spare cells".
set register_spares {inv 3 buf 2 nand2 3 nor2 3 aoi21 2 oai21 2 xor2 2 ao22 2 dff 2}
set datapath_spares {inv 3 buf 2 nand2 3 nor2 3 aoi21 2 oai21 2 xor2 3 ao22 3 dff 1}
set port_spares {inv 2 buf 4 nand2 2 nor2 2 aoi21 1 oai21 1 xor2 1 ao22 1 dff 1}
set spare_islands [list \
  [list config 4 {u_config.*} $register_spares] \
  [list apb 4 {u_apb_bridge.*} $register_spares] \
  [list crossbar_0 4 {u_crossbar.* 0 2} $datapath_spares] \
  [list crossbar_1 4 {u_crossbar.* 1 2} $datapath_spares] \
  [list check_ports_0 4 {port:chk* 0 2} $port_spares] \
  [list check_ports_1 4 {port:chk* 1 2} $port_spares] \
  [list free_ports 4 {port:free_* {} {}} $port_spares] \
  [list axi_ports_0 4 {port:axi* 0 2} $port_spares] \
  [list axi_ports_1 4 {port:axi* 1 2} $port_spares]]
