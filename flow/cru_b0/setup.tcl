source [file join [file dirname [info script]] .. cru setup.tcl]
set revision B0
array set block_views {
  cru_order build/cru_order/views/cru_order
  cru_slice build/cru_slice_b0/views/cru_slice
}
