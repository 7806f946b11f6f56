`verilator_config

// the top's own scan chains and the byte offset bits of APB addresses
lint_off -rule UNUSEDSIGNAL -file "*rtl/cru.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/cru_apb_bridge.sv" -match "*'apb_paddr'*"
