set detached [detach_macro_clocks]

# The tree is built from the clock port through the bank clock gates, to
# sign-off's slew limit of 60 ps at clock pins.
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_skew_limit -max_sink_slew 60 -no_gate_clones

# SRAMs on the register tree
attach_macro_clocks $detached $clock_port
