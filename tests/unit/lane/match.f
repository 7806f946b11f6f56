../../../rtl/cru_pending_match.sv
match_tb.sv
