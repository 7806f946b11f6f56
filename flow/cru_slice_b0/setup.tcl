source [file join [file dirname [info script]] .. cru_slice setup.tcl]
set revision B0

# The shorter slice leaves its global route up to 2 tracks over in the
# bank channels, which the detailed router clears; the routed layout is
# still held to no DRC violation.
set overflow_allowed 2
