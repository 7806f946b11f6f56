set design cru_slice
set netlist_file build/cru_slice/1_synth.v
set sdc_file constraints/cru_slice.sdc

# floorplan
set core_margin 1.08
set pin_layers {M5}
set macro_halo 1.08
set bank_channel 21.6
set sram_gap 1.08

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# scan
set scan_chains {clk {0 1 2 3 4}}
set scan_chain_limit 2000
set scan_enable_fanout 24

# placement
set place_density 0.60
set global_route_repairs 0

# clock tree
set clock_port clk
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew_limit 25

# timing repair
set timing_corners {slow fast}
set hold_margin 10
# The router's extraction read single routed paths of cru_order up to
# 3.3 ps faster than the final extraction of the same layout did, so the
# routed repair aims 3.5 ps above zero.
set setup_margin 3.5

# global routing
set routing_adjustment 0.10
# The global route can end one track over the adjusted capacity on a single
# M6 edge that still has free tracks, which the detailed router clears. The
# routed layout is still held to no DRC violation.
set overflow_allowed 1
