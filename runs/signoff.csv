name,figure,value
ppe,bench_idle_end_ns,22024
ppe,bench_idle_start_ns,1024
ppe,bench_lanes,2
ppe,bench_load_end_ns,70213
ppe,bench_load_start_ns,5593
ppe,bench_quarter_end_ns,335233
ppe,bench_quarter_start_ns,83293
ppe,bench_step_cycles,2081
ppe,cell_area_um2,10136.1
ppe,core_area_um2,23552.8
ppe,die_area_um2,24634
ppe,excepted_endpoints,1800
ppe,exceptions,14
ppe,hold_slack_ns,0.005799
ppe,max_delays_ns,6
ppe,period_ns,1
ppe,power_mw,80.1906
ppe,setup_slack_ns,0.042148
ppe,step_cycles_over_bound,-19
ppe,synth_cells,56757
ppe,timed_endpoints,47302
ppe,wire_length_um,419557
