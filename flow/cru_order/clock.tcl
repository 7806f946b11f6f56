# The tree is built from the clock port through the clock gates of the
# pending-bump queue entries.
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_skew_limit -no_gate_clones
