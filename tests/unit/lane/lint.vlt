`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*/rtl/cru_lane.sv" -match "*chk_cap*"
lint_off -rule UNUSEDPARAM -file "*/rtl/cru_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/cru_hazard_port.sv" -match "*whz_addr*"
