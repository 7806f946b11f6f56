../../../rtl/cru_hazard_port.sv
hazard_tb.sv
