`verilator_config

// package constants of other levels
lint_off -rule UNUSEDPARAM -file "*rtl/cru_pkg.sv"

// the kit's clock gate model is named after its cell
lint_off -rule DECLFILENAME -file "*tb/models/asap7_icg.sv"

// scan chains are stitched in layout
lint_off -rule UNUSEDSIGNAL -file "*rtl/cru_slice.sv" -match "*'scan_in'*"
