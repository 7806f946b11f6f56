source [file join [file dirname [info script]] .. cru_slice setup.tcl]
set revision B0
