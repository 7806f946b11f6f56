# The partitions' clock pins are sinks with the insertion delay that their
# routed views give as max_clock_tree_path, and the tree builder delays the
# top's own registers to meet it, so that the boundary paths see little skew.
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_skew_limit -no_gate_clones
