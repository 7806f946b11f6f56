source [file join [file dirname [info script]] .. cru_b0 setup.tcl]

# The revision-ID change is made in metal on the routed B0 top, from its
# spare cells. Its new wires keep to the layers below the partitions' pins
# and the top's long routes.
set eco_base build/cru_b0/6_final.odb
set eco_signal_layers M2-M4
