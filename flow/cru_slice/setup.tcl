set design cru_slice
set netlist_file build/cru_slice/1_synth.v
set sdc_file constraints/cru_slice.sdc

# floorplan
set core_margin 1.08
set pin_layers {M5}
set macro_halo 1.08
set bank_channel 21.6

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# scan
set scan_chains {clk {0 1 2 3 4}}
set scan_chain_limit 2000
set scan_enable_fanout 24

# placement
set place_density 0.60
