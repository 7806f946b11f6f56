source [file join [file dirname [info script]] .. cru_slice setup.tcl]
set revision B0

# The shorter slice leaves its global route up to 2 tracks over in the
# bank channels, which the detailed router clears; the routed layout is
# still held to no DRC violation.
set overflow_allowed 2

# spare cells
# The mixes and counts are derived in the plan, section "Spare cells".
set register_spares {inv 3 buf 2 nand2 3 nor2 3 aoi21 2 oai21 2 xor2 2 ao22 2 dff 2}
set datapath_spares {inv 3 buf 2 nand2 3 nor2 3 aoi21 2 oai21 2 xor2 3 ao22 3 dff 1}
set spare_islands {}
foreach bank {0 1} {
  set prefix "g_bank\\\[$bank\\\].u_bank"
  lappend spare_islands \
    [list bank${bank}_lookup 4 [list [list $prefix.lookup_* $prefix.stage_*]] $datapath_spares] \
    [list bank${bank}_bump 4 [list [list $prefix.write_*]] $datapath_spares] \
    [list bank${bank}_miss 4 [list [list $prefix.u_miss.*]] $register_spares] \
    [list bank${bank}_writeback 4 [list [list $prefix.u_writeback.*]] $register_spares]
}
lappend spare_islands [list axi 4 {u_axi.*} $register_spares]
