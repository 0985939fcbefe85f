name,figure,value
ppe,bench_idle_end_ns,22024
ppe,bench_idle_start_ns,1024
ppe,bench_lanes,2
ppe,bench_load_end_ns,70213
ppe,bench_load_start_ns,5593
ppe,bench_quarter_end_ns,335233
ppe,bench_quarter_start_ns,83293
ppe,bench_step_cycles,2081
ppe,cell_area_um2,10101.2
ppe,core_area_um2,23552.8
ppe,die_area_um2,24634
ppe,excepted_endpoints,1802
ppe,exceptions,14
ppe,hold_slack_ns,0.006791
ppe,max_delays_ns,6
ppe,period_ns,1
ppe,power_mw,79.7186
ppe,setup_slack_ns,0.037902
ppe,step_cycles_over_bound,-19
ppe,synth_cells,57065
ppe,timed_endpoints,47302
ppe,wire_length_um,411860
ppe_1100,bench_idle_end_ns,20134
ppe_1100,bench_idle_start_ns,1024
ppe_1100,bench_lanes,2
ppe_1100,bench_load_end_ns,64033
ppe_1100,bench_load_start_ns,5173
ppe_1100,bench_quarter_end_ns,305953
ppe_1100,bench_quarter_start_ns,76453
ppe_1100,bench_readout_cycles_next,12
ppe_1100,bench_readout_cycles_write,16
ppe_1100,bench_step_cycles,2084
ppe_1100,cell_area_um2,10434.3
ppe_1100,core_area_um2,23552.8
ppe_1100,die_area_um2,24634
ppe_1100,excepted_endpoints,1802
ppe_1100,exceptions,14
ppe_1100,hold_slack_ns,0.009988
ppe_1100,max_delays_ns,5.909
ppe_1100,period_ns,0.909
ppe_1100,power_mw,88.3771
ppe_1100,readout_cycles_saved,4
ppe_1100,setup_slack_ns,0.015982
ppe_1100,step_cycles_over_bound,-16
ppe_1100,step_time_ns,1894.36
ppe_1100,synth_cells,58895
ppe_1100,timed_endpoints,47302
ppe_1100,wire_length_um,423117
ppe_eco1,bench_idle_end_ns,22024
ppe_eco1,bench_idle_start_ns,1024
ppe_eco1,bench_lanes,2
ppe_eco1,bench_load_end_ns,70213
ppe_eco1,bench_load_start_ns,5593
ppe_eco1,bench_quarter_end_ns,335233
ppe_eco1,bench_quarter_start_ns,83293
ppe_eco1,bench_readout_cycles_next,12
ppe_eco1,bench_readout_cycles_write,16
ppe_eco1,bench_step_cycles,2081
ppe_eco1,cell_area_um2,10103.6
ppe_eco1,core_area_um2,23552.8
ppe_eco1,die_area_um2,24634
ppe_eco1,excepted_endpoints,1802
ppe_eco1,exceptions,14
ppe_eco1,hold_slack_ns,0.006791
ppe_eco1,max_delays_ns,6
ppe_eco1,period_ns,1
ppe_eco1,power_mw,79.7208
ppe_eco1,readout_cycles_saved,4
ppe_eco1,setup_slack_ns,0.037902
ppe_eco1,step_cycles_over_bound,-19
ppe_eco1,synth_cells,57008
ppe_eco1,timed_endpoints,47302
ppe_eco1,wire_length_um,413098
ppe_l4,bench_idle_end_ns,22024
ppe_l4,bench_idle_start_ns,1024
ppe_l4,bench_lanes,4
ppe_l4,bench_load_end_ns,42673
ppe_l4,bench_load_start_ns,3913
ppe_l4,bench_quarter_end_ns,204133
ppe_l4,bench_quarter_start_ns,53173
ppe_l4,bench_readout_cycles_next,12
ppe_l4,bench_readout_cycles_write,16
ppe_l4,bench_step_cycles,1247
ppe_l4,cell_area_um2,11240.5
ppe_l4,core_area_um2,25204.7
ppe_l4,die_area_um2,26322.8
ppe_l4,excepted_endpoints,1806
ppe_l4,exceptions,16
ppe_l4,hold_slack_ns,0.005759
ppe_l4,max_delays_ns,6
ppe_l4,period_ns,1
ppe_l4,power_mw,85.2709
ppe_l4,readout_cycles_saved,4
ppe_l4,setup_slack_ns,0.042501
ppe_l4,step_cycles_over_bound,197
ppe_l4,synth_cells,65780
ppe_l4,timed_endpoints,51764
ppe_l4,wire_length_um,440518
ppe_l4_eco2,bench_idle_end_ns,22024
ppe_l4_eco2,bench_idle_start_ns,1024
ppe_l4_eco2,bench_lanes,4
ppe_l4_eco2,bench_load_end_ns,42673
ppe_l4_eco2,bench_load_start_ns,3913
ppe_l4_eco2,bench_quarter_end_ns,204133
ppe_l4_eco2,bench_quarter_start_ns,53173
ppe_l4_eco2,bench_readout_cycles_next,12
ppe_l4_eco2,bench_readout_cycles_write,16
ppe_l4_eco2,bench_revision,2
ppe_l4_eco2,bench_step_cycles,1247
ppe_l4_eco2,cell_area_um2,11240.5
ppe_l4_eco2,core_area_um2,25204.7
ppe_l4_eco2,die_area_um2,26322.8
ppe_l4_eco2,excepted_endpoints,1806
ppe_l4_eco2,exceptions,16
ppe_l4_eco2,hold_slack_ns,0.005759
ppe_l4_eco2,max_delays_ns,6
ppe_l4_eco2,period_ns,1
ppe_l4_eco2,power_mw,85.2719
ppe_l4_eco2,readout_cycles_saved,4
ppe_l4_eco2,setup_slack_ns,0.042501
ppe_l4_eco2,step_cycles_over_bound,197
ppe_l4_eco2,synth_cells,72783
ppe_l4_eco2,timed_endpoints,51764
ppe_l4_eco2,wire_length_um,440656
ppe_s128,bench_idle_end_ns,22024
ppe_s128,bench_idle_start_ns,1024
ppe_s128,bench_lanes,4
ppe_s128,bench_load_end_ns,42673
ppe_s128,bench_load_start_ns,3913
ppe_s128,bench_max_steps,128
ppe_s128,bench_quarter_end_ns,204133
ppe_s128,bench_quarter_start_ns,53173
ppe_s128,bench_readout_cycles_next,12
ppe_s128,bench_readout_cycles_write,16
ppe_s128,bench_revision,3
ppe_s128,bench_step_cycles,1247
ppe_s128,cell_area_um2,11328.7
ppe_s128,core_area_um2,25771.4
ppe_s128,die_area_um2,26901.8
ppe_s128,excepted_endpoints,1830
ppe_s128,exceptions,16
ppe_s128,hold_slack_ns,0.006459
ppe_s128,max_delays_ns,6
ppe_s128,period_ns,1
ppe_s128,power_mw,85.9752
ppe_s128,readout_cycles_saved,4
ppe_s128,setup_slack_ns,0.035511
ppe_s128,step_cycles_over_bound,197
ppe_s128,synth_cells,65791
ppe_s128,timed_endpoints,51807
ppe_s128,wire_length_um,440370
