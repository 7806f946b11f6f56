../../../rtl/cru_pkg.sv
../../../rtl/cru_lane.sv
lane_tb.sv
