name,figure,value
l0tp_top,bench_candidate_interval_cycles,2
l0tp_top,bench_input_stall_cycles,0
l0tp_top,bench_latency_max_cycles,14
l0tp_top,cell_area_um2,579904
l0tp_top,core_area_um2,6.85879e+06
l0tp_top,die_area_um2,6.9732e+06
l0tp_top,excepted_endpoints,6740
l0tp_top,exceptions,10
l0tp_top,hold_slack_ns,0.151903
l0tp_top,layout_added_cells,11109
l0tp_top,max_delays_ns,9.62
l0tp_top,period_ns,9.62
l0tp_top,power_mw,199.157
l0tp_top,setup_slack_ns,0.24183
l0tp_top,synth_cells,31064
l0tp_top,timed_endpoints,40376
l0tp_top,top_own_power_mw,62.8567
l0tp_top,wire_length_um,4.52788e+06
l0tp_top_eco,bench_candidate_interval_cycles,2
l0tp_top_eco,bench_input_stall_cycles,0
l0tp_top_eco,bench_latency_max_cycles,14
l0tp_top_eco,cell_area_um2,579904
l0tp_top_eco,core_area_um2,6.85879e+06
l0tp_top_eco,die_area_um2,6.9732e+06
l0tp_top_eco,excepted_endpoints,6740
l0tp_top_eco,exceptions,10
l0tp_top_eco,hold_slack_ns,0.151903
l0tp_top_eco,layout_added_cells,11109
l0tp_top_eco,max_delays_ns,9.62
l0tp_top_eco,period_ns,9.62
l0tp_top_eco,power_mw,199.397
l0tp_top_eco,setup_slack_ns,0.24183
l0tp_top_eco,synth_cells,31064
l0tp_top_eco,timed_endpoints,40376
l0tp_top_eco,top_own_power_mw,62.8568
l0tp_top_eco,wire_length_um,4.52788e+06
mask_eval,bench_candidate_interval_cycles,2
mask_eval,bench_input_stall_cycles,0
mask_eval,bench_latency_max_cycles,14
mask_eval,cell_area_um2,156021
mask_eval,core_area_um2,226267
mask_eval,die_area_um2,237533
mask_eval,excepted_endpoints,2
mask_eval,exceptions,3
mask_eval,hold_slack_ns,0.102948
mask_eval,period_ns,9.62
mask_eval,power_mw,9.84017
mask_eval,setup_slack_ns,0.716489
mask_eval,synth_cells,11728
mask_eval,timed_endpoints,14714
mask_eval,wire_length_um,981779
mask_eval_eco,bench_candidate_interval_cycles,2
mask_eval_eco,bench_input_stall_cycles,0
mask_eval_eco,bench_latency_max_cycles,14
mask_eval_eco,cell_area_um2,163106
mask_eval_eco,core_area_um2,226267
mask_eval_eco,die_area_um2,237533
mask_eval_eco,excepted_endpoints,2
mask_eval_eco,exceptions,3
mask_eval_eco,hold_slack_ns,0.107239
mask_eval_eco,period_ns,9.62
mask_eval_eco,power_mw,9.90005
mask_eval_eco,setup_slack_ns,0.702965
mask_eval_eco,synth_cells,12128
mask_eval_eco,timed_endpoints,15366
mask_eval_eco,wire_length_um,1.02416e+06
