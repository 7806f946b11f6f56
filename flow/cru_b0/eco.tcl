source [file join [file dirname [info script]] .. cru eco.tcl]
