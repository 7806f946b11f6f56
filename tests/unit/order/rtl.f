../../../rtl/cru_pkg.sv
../../../rtl/cru_clock_gate.sv
../../../rtl/cru_round_robin.sv
../../../rtl/cru_epoch.sv
../../../rtl/cru_free_queue.sv
../../../rtl/cru_bump_sequencer.sv
../../../rtl/cru_bank_arbiter.sv
../../../rtl/cru_response_collect.sv
../../../rtl/cru_lane.sv
../../../rtl/cru_pending_match.sv
../../../rtl/cru_hazard_port.sv
../../../rtl/cru_order.sv
../../../tb/models/asap7_icg.sv
