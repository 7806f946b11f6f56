set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# libraries: the LVT cells come first, so they set the units and give the
# flip-flops, and the SRAMs come last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Only flip-flops with a scan twin (DFFHQN to SDFH) may be mapped, because
# layout swaps every flip-flop for its scan version. The weak cells are the
# ones that layout bars too.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL*}

# sources
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  set blackboxes $::env(SYNTH_BLACKBOXES)
}
set options [list -top $top]
foreach module $blackboxes {
  lappend options -blackbox $module
}
read_rtl {*}$options {*}$::env(SYNTH_FILES)

# registers keep their names and stay, even where constant or equal, so that
# the sign-off RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SLVT may be at most a quarter of the cells. Twice the default price on its
# leakage keeps synthesis under a fifth, which leaves room for repair in layout.
set_layout_estimate -figures {leak_price 0.08}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers. A
# propagated clock without a tree makes port paths start and end at the
# register's own edge, so no estimated tree depth is taken from them.
set_propagated_clock [all_clocks]

synthesize -stages $out/1_synth_stages

report_results
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 4 > $out/synth_paths.txt
report_worst_slack -max > $out/synth_slack.txt

write_netlist $out/1_synth.v
