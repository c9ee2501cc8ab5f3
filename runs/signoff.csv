name,figure,value
ahm_stats,bench_samples_per_cycle,8
ahm_stats,bench_stats_pass_cycles,8555
ahm_stats,cell_area_um2,3339.08
ahm_stats,core_area_um2,5946.23
ahm_stats,die_area_um2,6284.02
ahm_stats,excepted_endpoints,0
ahm_stats,exceptions,2
ahm_stats,hold_slack_ns,0.0098
ahm_stats,period_ns,0.943
ahm_stats,power_mw,15.6084
ahm_stats,setup_slack_ns,0.031695
ahm_stats,synth_cells,19022
ahm_stats,timed_endpoints,18316
ahm_stats,wire_length_um,106231
