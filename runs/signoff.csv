name,figure,value
cru_slice,bench_hit_latency_cycles,9
cru_slice,bench_hits_per_bank_cycle,1
cru_slice,cell_area_um2,6979.48
cru_slice,core_area_um2,20891.1
cru_slice,die_area_um2,21488
cru_slice,excepted_endpoints,20
cru_slice,exceptions,7
cru_slice,hold_slack_ns,0.010842
cru_slice,max_delays_ns,0.714
cru_slice,period_ns,0.714
cru_slice,power_mw,55.0464
cru_slice,setup_slack_ns,0.013693
cru_slice,synth_cells,33890
cru_slice,timed_endpoints,36777
cru_slice,wire_length_um,383811
