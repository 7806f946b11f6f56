# The partitions' clock pins are sinks with the insertion delay that their
# routed views give as max_clock_tree_path, the latest of their flip-flops.
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_skew_limit -no_gate_clones

# partition clocks to the top's registers
set_propagated_clock [all_clocks]
balance_partition_clocks clk $clock_delay_cell $clock_balance_tolerance
