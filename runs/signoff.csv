name,figure,value
pssch,bench_combine_cycles,1360
pssch,bench_combine_latency,8
pssch,cell_area_um2,13145.4
pssch,core_area_um2,51271.3
pssch,die_area_um2,53302.2
pssch,excepted_endpoints,806
pssch,exceptions,32
pssch,hold_slack_ns,-0.03756
pssch,max_delays_ns,0.909
pssch,period_ns,0.909
pssch,power_mw,57.4093
pssch,setup_slack_ns,-0.030466
pssch,synth_cells,78293
pssch,timed_endpoints,51758
pssch,wire_length_um,613905
