name,figure,value
cru,bench_hit_latency_cycles,9
cru,bench_hits_per_bank_cycle,1
cru,cell_area_um2,1758.96
cru,core_area_um2,134388
cru,die_area_um2,135131
cru,excepted_endpoints,452
cru,exceptions,16
cru,hold_slack_ns,0.012392
cru,max_delays_ns,10.714
cru,period_ns,0.714
cru,power_mw,265.853
cru,setup_slack_ns,0.001384
cru,synth_cells,5650
cru,timed_endpoints,12424
cru,wire_length_um,386544
cru_b0,bench_hit_latency_cycles,9
cru_b0,bench_hits_per_bank_cycle,1
cru_b0,cell_area_um2,1883.81
cru_b0,core_area_um2,128994
cru_b0,die_area_um2,129719
cru_b0,excepted_endpoints,452
cru_b0,exceptions,16
cru_b0,hold_slack_ns,0.012485
cru_b0,max_delays_ns,10.714
cru_b0,period_ns,0.714
cru_b0,power_mw,266.911
cru_b0,setup_slack_ns,0.01887
cru_b0,synth_cells,5650
cru_b0,timed_endpoints,12424
cru_b0,wire_length_um,373069
cru_b0_eco,bench_hit_latency_cycles,9
cru_b0_eco,bench_hits_per_bank_cycle,1
cru_b0_eco,cell_area_um2,1883.81
cru_b0_eco,core_area_um2,128994
cru_b0_eco,die_area_um2,129719
cru_b0_eco,excepted_endpoints,452
cru_b0_eco,exceptions,16
cru_b0_eco,hold_slack_ns,0.012489
cru_b0_eco,max_delays_ns,10.714
cru_b0_eco,period_ns,0.714
cru_b0_eco,power_mw,266.911
cru_b0_eco,setup_slack_ns,0.01887
cru_b0_eco,synth_cells,5557
cru_b0_eco,timed_endpoints,12424
cru_b0_eco,wire_length_um,373473
cru_order,bench_hit_latency_cycles,9
cru_order,bench_hits_per_bank_cycle,1
cru_order,cell_area_um2,10919.7
cru_order,core_area_um2,16192.4
cru_order,die_area_um2,16728
cru_order,excepted_endpoints,24
cru_order,exceptions,7
cru_order,hold_slack_ns,0.011175
cru_order,max_delays_ns,0.714
cru_order,period_ns,0.714
cru_order,power_mw,39.2121
cru_order,setup_slack_ns,0.006548
cru_order,synth_cells,68356
cru_order,timed_endpoints,38069
cru_order,wire_length_um,609541
cru_slice,bench_hit_latency_cycles,9
cru_slice,bench_hits_per_bank_cycle,1
cru_slice,cell_area_um2,6971.38
cru_slice,core_area_um2,20891.1
cru_slice,die_area_um2,21488
cru_slice,excepted_endpoints,20
cru_slice,exceptions,7
cru_slice,hold_slack_ns,0.010928
cru_slice,max_delays_ns,0.714
cru_slice,period_ns,0.714
cru_slice,power_mw,54.3879
cru_slice,setup_slack_ns,0.0304
cru_slice,synth_cells,33867
cru_slice,timed_endpoints,36777
cru_slice,wire_length_um,378185
cru_slice_b0,bench_hit_latency_cycles,9
cru_slice_b0,bench_hits_per_bank_cycle,1
cru_slice_b0,cell_area_um2,7011.49
cru_slice_b0,core_area_um2,19915.2
cru_slice_b0,die_area_um2,20491.4
cru_slice_b0,excepted_endpoints,20
cru_slice_b0,exceptions,7
cru_slice_b0,hold_slack_ns,0.011554
cru_slice_b0,max_delays_ns,0.714
cru_slice_b0,period_ns,0.714
cru_slice_b0,power_mw,54.3778
cru_slice_b0,setup_slack_ns,0.024518
cru_slice_b0,synth_cells,33867
cru_slice_b0,timed_endpoints,36777
cru_slice_b0,wire_length_um,381127
