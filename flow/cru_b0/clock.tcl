source [file join [file dirname [info script]] .. cru clock.tcl]
