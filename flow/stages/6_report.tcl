source [file dirname [info script]]/../lib/common.tcl
source $flow_dir/lib/report.tcl

set ::clock_tree_built 1
load_stage 6_final $timing_corners
set_propagated_clock [all_clocks]

# timing on the final parasitics
# The platform's rules hold a single model, so every corner reads the same
# file.
foreach corner $timing_corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
check_parasitics
read_port_budgets
report_stage 6_report
