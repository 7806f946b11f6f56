set length [expr {[info exists ::env(LENGTH_UM)] ? $::env(LENGTH_UM) : 200}]
set out [expr {[info exists ::env(OUT_DIR)] ? $::env(OUT_DIR) : "build/synth_work/edge_wire"}]
file mkdir $out

# platform figures for M7 (setRC.tcl), in kohm and fF per um
set ohms_per_um 0.0125311
set ff_per_um 0.147030
set segments 20

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120} {
  read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

set netlist [open $out/edge_wire.v w]
puts $netlist "module edge_wire (input clk, input d, output q);
  wire launch_q, sent, received;
  DFFHQNx2_ASAP7_75t_L launch (.CLK(clk), .D(d), .QN(launch_q));
  BUFx8_ASAP7_75t_L send (.A(launch_q), .Y(sent));
  BUFx4_ASAP7_75t_L receive (.A(sent), .Y(received));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk), .D(received), .QN(q));
endmodule"
close $netlist

# the route as a ladder of equal RC segments
set spef [open $out/edge_wire.spef w]
puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"edge_wire\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"
*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
set total_cap [expr {$ff_per_um * $length}]
puts $spef "*D_NET sent $total_cap\n*CONN\n*I send:Y O\n*I receive:A I\n*CAP"
set segment_cap [expr {$total_cap / $segments}]
for {set i 1} {$i <= $segments} {incr i} {
  puts $spef "$i sent:$i $segment_cap"
}
puts $spef "*RES"
set segment_res [expr {$ohms_per_um * $length / $segments}]
puts $spef "1 send:Y sent:1 $segment_res"
for {set i 2} {$i <= $segments} {incr i} {
  puts $spef "$i sent:[expr {$i - 1}] sent:$i $segment_res"
}
puts $spef "[expr {$segments + 1}] sent:$segments receive:A 0.0001\n*END\n"
close $spef

read_verilog $out/edge_wire.v
link_design edge_wire
read_spef $out/edge_wire.spef
create_clock -name clk -period 714 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

puts "route: $length um of M7, [format %.1f $total_cap] fF, [format %.2f [expr {$ohms_per_um * $length}]] kohm"
report_checks -from [get_pins launch/CLK] -to [get_pins capture/D] -fields {slew cap input_pins} -digits 1
