name,figure,value
ppe,bench_idle_end_ns,21984
ppe,bench_idle_start_ns,984
ppe,bench_lanes,2
ppe,bench_load_end_ns,70193
ppe,bench_load_start_ns,5573
ppe,bench_quarter_end_ns,335153
ppe,bench_quarter_start_ns,83213
ppe,bench_step_cycles,2081
ppe,cell_area_um2,10051.3
ppe,core_area_um2,23552.8
ppe,die_area_um2,24634
ppe,excepted_endpoints,1866
ppe,exceptions,14
ppe,hold_slack_ns,0.005634
ppe,max_delays_ns,6
ppe,period_ns,1
ppe,power_mw,79.5123
ppe,setup_slack_ns,0.047464
ppe,step_cycles_over_bound,-19
ppe,synth_cells,56907
ppe,timed_endpoints,47303
ppe,wire_length_um,415679
