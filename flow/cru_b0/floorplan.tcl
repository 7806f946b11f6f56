source [file join [file dirname [info script]] .. cru floorplan.tcl]
