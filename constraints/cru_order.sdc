set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
# Layout runs name no mode. They time func but leave scan_en free and give
# the scan ports the hold budget of shift, so that repair also mends the
# shift paths, which sign-off times with scan_en held at 1.
set layout_run [expr {![info exists ::env(SIGNOFF_MODE)]}]

# clock
if {$sdc_mode eq "shift"} {
  set clock_period 10000
} else {
  set clock_period 714
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test mode
if {$sdc_mode eq "shift"} {
  # shift: every scan flip-flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
  # shift: the reset from the top is held inactive
  set_case_analysis 0 [get_ports rst]
} elseif {!$layout_run} {
  # func: every scan flip-flop takes its functional input
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# Outputs drive up to 200 um of M7 across the top (29 fF), so they are loaded
# with 30 fF in place of the top's 5 fF.
if {![info exists ::skip_port_drivers] || !$::skip_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 30 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$sdc_mode eq "shift"} {
  # every port, 6,000 ps outside the partition
  set inputs [all_inputs -no_clocks]
  set_input_delay {*}$outside -max 6000 $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max 6000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
} else {
  # configuration and reset from top registers, responses from the slices
  set from_top [get_ports -filter "direction == input" {rst cfg_* bank_*}]
  set_input_delay {*}$outside -max 280 $from_top
  set_input_delay {*}$outside -min 0 $from_top

  # requests to the crossbar, credits to the slices, events to the counters
  set to_top [get_ports {lane_* seq_* grant_* bank_miss_credit* status_idle evt_*}]
  set_output_delay {*}$outside -max 470 $to_top
  set_output_delay {*}$outside -min 0 $to_top

  # check ports
  set check_inputs [get_ports -filter "direction == input" chk_*]
  set check_outputs [get_ports -filter "direction == output" chk_*]
  set_input_delay {*}$outside -max 380 $check_inputs
  set_input_delay {*}$outside -min 0 $check_inputs
  # The check inputs come from the die's west pins through one buffer of the
  # top, launched at the mean arrival of the top's registers with no
  # reconvergence credit. The top clocks this partition's flip-flops at that
  # mean, so the partition takes 25 ps of their hold: the early derate on
  # its own tree and the balance that the top leaves.
  set_input_delay {*}$outside -min -25 $check_inputs
  set_output_delay {*}$outside -max 400 $check_outputs
  set_output_delay {*}$outside -min 0 $check_outputs

  # free port
  set free_inputs [get_ports -filter "direction == input" free_*]
  set free_outputs [get_ports -filter "direction == output" free_*]
  set_input_delay {*}$outside -max 350 $free_inputs
  # the free port comes from the die's north pins as the check inputs do
  set_input_delay {*}$outside -min -25 $free_inputs
  set_output_delay {*}$outside -max 325 $free_outputs
  set_output_delay {*}$outside -min 0 $free_outputs

  # write-hazard ports
  set hazard_inputs [get_ports -filter "direction == input" whz_*]
  set hazard_outputs [get_ports -filter "direction == output" whz_*]
  set_input_delay {*}$outside -max 470 $hazard_inputs
  set_input_delay {*}$outside -min 0 $hazard_inputs
  set_output_delay {*}$outside -max 470 $hazard_outputs
  set_output_delay {*}$outside -min 0 $hazard_outputs

  # scan
  # scan_en is 0, so scan_in reaches only unselected mux inputs: a bound of one period
  set_max_delay -ignore_clock_latency $clock_period -from [get_ports scan_in*]
  if {$layout_run} {
    # layout: scan_in takes the hold budget of shift
    set_input_delay {*}$outside 0 [get_ports scan_in*]
  } else {
    # scan_in is static in func and has no budget, so it is left out of hold
    set_false_path -hold -from [get_ports scan_in*]
  }
  # scan_out carries nothing that is sampled in func: a bound of one period
  set_max_delay -ignore_clock_latency $clock_period -to [get_ports scan_out*]
  if {$layout_run} {
    # layout: scan_out takes the hold budget of shift
    set_output_delay {*}$outside 0 [get_ports scan_out*]
  } else {
    # scan_out has no budget in func, so it is left out of hold
    set_false_path -hold -to [get_ports scan_out*]
  }
}
