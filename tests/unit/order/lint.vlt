`verilator_config
lint_off -rule UNUSEDPARAM -file "*/rtl/cru_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/cru_lane.sv" -match "*chk_cap*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/cru_hazard_port.sv" -match "*whz_addr*"
lint_off -rule DECLFILENAME -file "*/tb/models/asap7_icg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/cru_order.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/cru_free_queue.sv" -match "*end_sum*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/cru_response_collect.sv" -match "*chosen*"
