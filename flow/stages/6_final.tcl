source [file dirname [info script]]/../lib/common.tcl
source $flow_dir/lib/report.tcl

set ::clock_tree_built 1
load_stage 6_eco $timing_corners
set_propagated_clock [all_clocks]

# fill
# The taps stay where they are. Single-site gaps need the half-width filler,
# which the dont-use list bars from logic, so the fillers are named here.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
read_port_budgets
report_stage 6_final
save_stage 6_final 1
