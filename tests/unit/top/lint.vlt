`verilator_config

// the top's own scan chains
lint_off -rule UNUSEDSIGNAL -file "*rtl/cru.sv" -match "*'scan_in'*"

// the bridge decides from PSEL alone, since PREADY is high only in an access phase
lint_off -rule UNUSEDSIGNAL -file "*rtl/cru_apb_bridge.sv" -match "*'apb_penable'*"
