set detached [detach_macro_clocks]

# The tree is built from the clock port through the bank clock gates.
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_skew_limit -no_gate_clones

# SRAMs on the register tree
attach_macro_clocks $detached $clock_port
