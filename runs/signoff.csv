name,figure,value
cru,bench_hit_latency_cycles,9
cru,bench_hits_per_bank_cycle,1
cru,cell_area_um2,1729.07
cru,core_area_um2,134388
cru,die_area_um2,135131
cru,excepted_endpoints,452
cru,exceptions,16
cru,hold_slack_ns,0.012845
cru,max_delays_ns,10.714
cru,period_ns,0.714
cru,power_mw,265.466
cru,setup_slack_ns,0.012604
cru,synth_cells,5650
cru,timed_endpoints,12424
cru,wire_length_um,384889
cru_b0,bench_hit_latency_cycles,9
cru_b0,bench_hits_per_bank_cycle,1
cru_b0,cell_area_um2,1801.64
cru_b0,core_area_um2,128994
cru_b0,die_area_um2,129719
cru_b0,excepted_endpoints,452
cru_b0,exceptions,16
cru_b0,hold_slack_ns,0.013739
cru_b0,max_delays_ns,10.714
cru_b0,period_ns,0.714
cru_b0,power_mw,265.221
cru_b0,setup_slack_ns,0.004156
cru_b0,synth_cells,5650
cru_b0,timed_endpoints,12424
cru_b0,wire_length_um,373419
cru_b0_eco,bench_hit_latency_cycles,9
cru_b0_eco,bench_hits_per_bank_cycle,1
cru_b0_eco,cell_area_um2,1801.64
cru_b0_eco,core_area_um2,128994
cru_b0_eco,die_area_um2,129719
cru_b0_eco,excepted_endpoints,452
cru_b0_eco,exceptions,16
cru_b0_eco,hold_slack_ns,0.013739
cru_b0_eco,max_delays_ns,10.714
cru_b0_eco,period_ns,0.714
cru_b0_eco,power_mw,265.221
cru_b0_eco,setup_slack_ns,0.004744
cru_b0_eco,synth_cells,5557
cru_b0_eco,timed_endpoints,12424
cru_b0_eco,wire_length_um,373750
cru_order,bench_hit_latency_cycles,9
cru_order,bench_hits_per_bank_cycle,1
cru_order,cell_area_um2,10795.4
cru_order,core_area_um2,16192.4
cru_order,die_area_um2,16728
cru_order,excepted_endpoints,24
cru_order,exceptions,7
cru_order,hold_slack_ns,0.011495
cru_order,max_delays_ns,0.714
cru_order,period_ns,0.714
cru_order,power_mw,38.9177
cru_order,setup_slack_ns,0.007868
cru_order,synth_cells,68122
cru_order,timed_endpoints,38069
cru_order,wire_length_um,615840
cru_slice,bench_hit_latency_cycles,9
cru_slice,bench_hits_per_bank_cycle,1
cru_slice,cell_area_um2,6955.46
cru_slice,core_area_um2,20891.1
cru_slice,die_area_um2,21488
cru_slice,excepted_endpoints,20
cru_slice,exceptions,7
cru_slice,hold_slack_ns,0.013019
cru_slice,max_delays_ns,0.714
cru_slice,period_ns,0.714
cru_slice,power_mw,54.4166
cru_slice,setup_slack_ns,0.03061
cru_slice,synth_cells,34013
cru_slice,timed_endpoints,36777
cru_slice,wire_length_um,372624
cru_slice_b0,bench_hit_latency_cycles,9
cru_slice_b0,bench_hits_per_bank_cycle,1
cru_slice_b0,cell_area_um2,7002.91
cru_slice_b0,core_area_um2,19915.2
cru_slice_b0,die_area_um2,20491.4
cru_slice_b0,excepted_endpoints,20
cru_slice_b0,exceptions,7
cru_slice_b0,hold_slack_ns,0.01034
cru_slice_b0,max_delays_ns,0.714
cru_slice_b0,period_ns,0.714
cru_slice_b0,power_mw,54.2974
cru_slice_b0,setup_slack_ns,0.020463
cru_slice_b0,synth_cells,34013
cru_slice_b0,timed_endpoints,36777
cru_slice_b0,wire_length_um,374232
