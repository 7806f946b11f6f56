set design cru
set netlist_file build/cru/1_synth.v
set sdc_file constraints/cru.sdc
array set block_views {
  cru_order build/cru_order/views/cru_order
  cru_slice build/cru_slice/views/cru_slice
}

# floorplan
set pin_layers {M4 M5 M6 M7}
set macro_halo 1.08

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# scan
set scan_chains {clk {0 1} pclk {2}}
set scan_chain_limit 2000
set scan_enable_fanout 24

# port buffers
# The check inputs reach cru_order through their port buffer alone, and
# behind BUFx2 chk7_valid missed setup by 7.4 ps in the final report.
set port_buffer_cell BUFx4_ASAP7_75t_L

# placement
# The top region is mostly empty, and at 0.40 the crossbar gathered beside
# cru_order's east pins, where the global route was a track short.
set place_density 0.30
set global_route_repairs 3
set global_route_slew_margin 20

# clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew_limit 25
set clock_delay_cell BUFx12f_ASAP7_75t_L
set clock_balance_tolerance 5

# timing repair
set timing_corners {slow fast}
set hold_margin 10
# The final extraction read the top's longest wires, from the crossbar to
# the south row, up to 9.6 ps slower than the router's own did (run a0-11),
# so the routed repair aims 12 ps above zero.
set setup_margin 12

# global routing
set routing_adjustment 0.10
# M7 carries the long wires between the levels and few pins, so it keeps a
# smaller reserve. At 0.10 one M7 edge by cru_order's south-east corner was
# over, at 104% of its tracks.
set layer_adjustments {M7 0.05}
# One or two M7 edges in the row channel under cru_order's south-east
# corner stay at 104% of their tracks whatever the placement does there,
# which the detailed router clears, so the top starts detailed routing with
# an overflow of up to 2. The routed layout is still held to no DRC
# violation.
set overflow_allowed 2
