set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}
# Layout runs name no mode. They time func but leave scan_en free and give
# the scan ports the hold budget of shift, so that repair also mends the
# shift paths, which sign-off times with scan_en held at 1.
set layout_run [expr {![info exists ::env(SIGNOFF_MODE)]}]

# clocks
if {$sdc_mode eq "shift"} {
  set clock_period 10000
} else {
  set clock_period 714
}
set apb_period 10000
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 21 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# test mode
if {$sdc_mode eq "shift"} {
  # shift: every scan flip-flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
  # shift: the main reset is held inactive, so that shifting never resets a chain
  set_case_analysis 1 [get_ports rst_n]
  # shift: the APB reset is held inactive too, so that no synchronizer is reset while the chains shift
  set_case_analysis 1 [get_ports presetn]
} elseif {!$layout_run} {
  # func: every scan flip-flop takes its functional input
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
if {![info exists ::skip_port_drivers] || !$::skip_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

if {$sdc_mode eq "shift"} {
  # every port, 3,000 ps; the APB port, presetn and the top's pclk chain (bit 2) on pclk
  set apb_inputs [get_ports -filter "direction == input" {presetn apb_* scan_in[2]}]
  set apb_outputs [get_ports -filter "direction == output" {apb_* scan_out[2]}]
  set clk_inputs [get_ports -filter "direction == input" {rst_n scan_en chk* free_* whz* axi*}]
  set clk_outputs [get_ports -filter "direction == output" {chk* free_* whz* axi*}]
  for {set bit 0} {$bit < [llength [get_ports scan_in*]]} {incr bit} {
    if {$bit != 2} {
      lappend clk_inputs {*}[get_ports "scan_in\[$bit\]"]
      lappend clk_outputs {*}[get_ports "scan_out\[$bit\]"]
    }
  }
  set_input_delay {*}$outside -max 3000 $clk_inputs
  set_input_delay {*}$outside -min 0 $clk_inputs
  set_output_delay {*}$outside -max 3000 $clk_outputs
  set_output_delay {*}$outside -min 0 $clk_outputs
  set_input_delay {*}$apb_outside -max 3000 $apb_inputs
  set_input_delay {*}$apb_outside -min 0 $apb_inputs
  set_output_delay {*}$apb_outside -max 3000 $apb_outputs
  set_output_delay {*}$apb_outside -min 0 $apb_outputs
} else {
  # check ports
  set check_inputs [get_ports -filter "direction == input" chk*]
  set check_outputs [get_ports -filter "direction == output" chk*]
  set_input_delay {*}$outside -max 330 $check_inputs
  set_input_delay {*}$outside -min 0 $check_inputs
  set_output_delay {*}$outside -max 360 $check_outputs
  set_output_delay {*}$outside -min 0 $check_outputs

  # free port
  set free_inputs [get_ports -filter "direction == input" free_*]
  set free_outputs [get_ports -filter "direction == output" free_*]
  set_input_delay {*}$outside -max 285 $free_inputs
  set_input_delay {*}$outside -min 0 $free_inputs
  set_output_delay {*}$outside -max 285 $free_outputs
  set_output_delay {*}$outside -min 0 $free_outputs

  # write-hazard ports
  set hazard_inputs [get_ports -filter "direction == input" whz*]
  set hazard_outputs [get_ports -filter "direction == output" whz*]
  set_input_delay {*}$outside -max 320 $hazard_inputs
  set_input_delay {*}$outside -min 0 $hazard_inputs
  set_output_delay {*}$outside -max 320 $hazard_outputs
  set_output_delay {*}$outside -min 0 $hazard_outputs

  # axi4
  set axi_inputs [get_ports -filter "direction == input" axi*]
  set axi_outputs [get_ports -filter "direction == output" axi*]
  set_input_delay {*}$outside -max 250 $axi_inputs
  set_input_delay {*}$outside -min 0 $axi_inputs
  set_output_delay {*}$outside -max 250 $axi_outputs
  set_output_delay {*}$outside -min 0 $axi_outputs

  # apb
  set apb_inputs [get_ports -filter "direction == input" apb_*]
  set apb_outputs [get_ports -filter "direction == output" apb_*]
  set_input_delay {*}$apb_outside -max 4000 $apb_inputs
  set_input_delay {*}$apb_outside -min 0 $apb_inputs
  set_output_delay {*}$apb_outside -max 4000 $apb_outputs
  set_output_delay {*}$apb_outside -min 0 $apb_outputs

  # resets
  # rst_n is asynchronous and reaches only synchronizer resets: a bound of one clk period
  set_max_delay -ignore_clock_latency $clock_period -from [get_ports rst_n]
  # rst_n has no clock, so it has no hold check
  set_false_path -hold -from [get_ports rst_n]
  # presetn is asynchronous and reaches only synchronizer resets: a bound of one clk period
  set_max_delay -ignore_clock_latency $clock_period -from [get_ports presetn]
  # presetn has no clock, so it has no hold check
  set_false_path -hold -from [get_ports presetn]

  # scan
  # scan_en is 0, so scan_in reaches only unselected mux inputs: a bound of one period
  set_max_delay -ignore_clock_latency $clock_period -from [get_ports scan_in*]
  if {$layout_run} {
    # layout: scan_in takes the hold budget of shift, the pclk chain (bit 2) on pclk
    foreach port [get_ports scan_in*] {
      if {[get_full_name $port] eq "scan_in\[2\]"} {
        set_input_delay {*}$apb_outside 0 $port
      } else {
        set_input_delay {*}$outside 0 $port
      }
    }
  } else {
    # scan_in is static in func and has no budget, so it is left out of hold
    set_false_path -hold -from [get_ports scan_in*]
  }
  # scan_out carries nothing that is sampled in func: a bound of one period
  set_max_delay -ignore_clock_latency $clock_period -to [get_ports scan_out*]
  if {$layout_run} {
    # layout: scan_out takes the hold budget of shift, the pclk chain (bit 2) on pclk
    foreach port [get_ports scan_out*] {
      if {[get_full_name $port] eq "scan_out\[2\]"} {
        set_output_delay {*}$apb_outside 0 $port
      } else {
        set_output_delay {*}$outside 0 $port
      }
    }
  } else {
    # scan_out has no budget in func, so it is left out of hold
    set_false_path -hold -to [get_ports scan_out*]
  }
}

# apb bridge
# clk and pclk are asynchronous. Each path between them ends at a synchronizer or at a register that
# loads only after a synchronized handshake, so it gets a bound of one clk period in place of a clock relation.
set_max_delay -ignore_clock_latency $clock_period -from [get_clocks pclk] -to [get_clocks clk]
# the other direction of the bridge: acknowledge, main reset state and read data, bounded alike
set_max_delay -ignore_clock_latency $clock_period -from [get_clocks clk] -to [get_clocks pclk]
# asynchronous clocks have no hold relation; the bound above keeps setup
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# the same for the acknowledge direction
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
