name,figure,value
ahm_slice,bench_samples_per_cycle,8
ahm_slice,bench_stats_pass_cycles,8555
ahm_slice,cell_area_um2,3919.86
ahm_slice,core_area_um2,26062.4
ahm_slice,die_area_um2,26778.9
ahm_slice,excepted_endpoints,0
ahm_slice,exceptions,2
ahm_slice,hold_slack_ns,0.010082
ahm_slice,period_ns,0.943
ahm_slice,power_mw,32.9598
ahm_slice,setup_slack_ns,0.026689
ahm_slice,synth_cells,20152
ahm_slice,timed_endpoints,22022
ahm_slice,wire_length_um,269612
ahm_slice_eco,bench_samples_per_cycle,8
ahm_slice_eco,bench_stats_pass_cycles,8555
ahm_slice_eco,cell_area_um2,3926.86
ahm_slice_eco,core_area_um2,26062.4
ahm_slice_eco,die_area_um2,26778.9
ahm_slice_eco,excepted_endpoints,0
ahm_slice_eco,exceptions,2
ahm_slice_eco,hold_slack_ns,0.010077
ahm_slice_eco,period_ns,0.943
ahm_slice_eco,power_mw,32.9824
ahm_slice_eco,setup_slack_ns,0.026696
ahm_slice_eco,synth_cells,20145
ahm_slice_eco,timed_endpoints,22082
ahm_slice_eco,wire_length_um,270379
ahm_slice_metal,bench_samples_per_cycle,8
ahm_slice_metal,bench_stats_pass_cycles,8555
ahm_slice_metal,cell_area_um2,3919.86
ahm_slice_metal,core_area_um2,26062.4
ahm_slice_metal,die_area_um2,26778.9
ahm_slice_metal,excepted_endpoints,0
ahm_slice_metal,exceptions,2
ahm_slice_metal,hold_slack_ns,0.008998
ahm_slice_metal,period_ns,0.943
ahm_slice_metal,power_mw,32.9939
ahm_slice_metal,setup_slack_ns,0.026682
ahm_slice_metal,synth_cells,20145
ahm_slice_metal,timed_endpoints,22082
ahm_slice_metal,wire_length_um,273165
ahm_stats,bench_samples_per_cycle,8
ahm_stats,bench_stats_pass_cycles,8555
ahm_stats,cell_area_um2,3365.24
ahm_stats,core_area_um2,5946.23
ahm_stats,die_area_um2,6284.02
ahm_stats,excepted_endpoints,0
ahm_stats,exceptions,2
ahm_stats,hold_slack_ns,0.007738
ahm_stats,period_ns,0.943
ahm_stats,power_mw,15.6104
ahm_stats,setup_slack_ns,0.04076
ahm_stats,synth_cells,19022
ahm_stats,timed_endpoints,18316
ahm_stats,wire_length_um,106456
ahm_top,bench_samples_per_cycle,8
ahm_top,bench_stats_pass_cycles,8555
ahm_top,cell_area_um2,2197.73
ahm_top,core_area_um2,161049
ahm_top,die_area_um2,163474
ahm_top,excepted_endpoints,831
ahm_top,exceptions,19
ahm_top,hold_slack_ns,0.012982
ahm_top,max_delays_ns,10.943
ahm_top,period_ns,0.943
ahm_top,power_mw,155.373
ahm_top,setup_slack_ns,0.034586
ahm_top,synth_cells,7729
ahm_top,timed_endpoints,12755
ahm_top,wire_length_um,426522
ahm_top_eco,bench_samples_per_cycle,8
ahm_top_eco,bench_stats_pass_cycles,8555
ahm_top_eco,cell_area_um2,2197.73
ahm_top_eco,core_area_um2,161049
ahm_top_eco,die_area_um2,163474
ahm_top_eco,excepted_endpoints,831
ahm_top_eco,exceptions,19
ahm_top_eco,hold_slack_ns,0.012982
ahm_top_eco,max_delays_ns,10.943
ahm_top_eco,period_ns,0.943
ahm_top_eco,power_mw,155.464
ahm_top_eco,setup_slack_ns,0.034586
ahm_top_eco,synth_cells,7729
ahm_top_eco,timed_endpoints,12755
ahm_top_eco,wire_length_um,426522
ahm_top_metal,bench_samples_per_cycle,8
ahm_top_metal,bench_stats_pass_cycles,8555
ahm_top_metal,cell_area_um2,2197.73
ahm_top_metal,core_area_um2,161049
ahm_top_metal,die_area_um2,163474
ahm_top_metal,excepted_endpoints,831
ahm_top_metal,exceptions,19
ahm_top_metal,hold_slack_ns,0.012982
ahm_top_metal,max_delays_ns,10.943
ahm_top_metal,period_ns,0.943
ahm_top_metal,power_mw,155.51
ahm_top_metal,setup_slack_ns,0.034586
ahm_top_metal,synth_cells,7729
ahm_top_metal,timed_endpoints,12755
ahm_top_metal,wire_length_um,426522
