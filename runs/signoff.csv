name,figure,value
pssch,bench_combine_cycles,1360
pssch,bench_combine_latency,10
pssch,bench_combine_total_cycles,1682
pssch,cell_area_um2,12639.6
pssch,core_area_um2,51020.3
pssch,die_area_um2,53116.2
pssch,excepted_endpoints,814
pssch,exceptions,32
pssch,hold_slack_ns,0.00121
pssch,max_delays_ns,0.909
pssch,period_ns,0.909
pssch,power_mw,34.7424
pssch,setup_slack_ns,0.010407
pssch,synth_cells,82430
pssch,timed_endpoints,56308
pssch,wire_length_um,640109
pssch_eco,bench_combine_cycles,1360
pssch_eco,bench_combine_latency,10
pssch_eco,bench_combine_total_cycles,1682
pssch_eco,cell_area_um2,12644.3
pssch_eco,core_area_um2,51020.3
pssch_eco,die_area_um2,53116.2
pssch_eco,excepted_endpoints,814
pssch_eco,exceptions,32
pssch_eco,hold_slack_ns,0.003539
pssch_eco,max_delays_ns,0.909
pssch_eco,period_ns,0.909
pssch_eco,power_mw,34.9702
pssch_eco,setup_slack_ns,0.007813
pssch_eco,synth_cells,82430
pssch_eco,timed_endpoints,56308
pssch_eco,wire_length_um,640250
