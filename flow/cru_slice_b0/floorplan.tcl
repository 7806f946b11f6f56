source [file join [file dirname [info script]] .. cru_slice floorplan.tcl]
