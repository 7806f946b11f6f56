set design cru_order
set netlist_file build/cru_order/1_synth.v
set sdc_file constraints/cru_order.sdc

# floorplan
set core_margin 1.08
set pin_layers {M4 M5 M6}
set macro_halo 1.08

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# scan
set scan_chains {clk {0 1 2 3 4 5}}
set scan_chain_limit 2000
set scan_enable_fanout 24

# placement
set place_density 0.70
set global_route_repairs 0

# clock tree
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
