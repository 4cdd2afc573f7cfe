name,figure,value
mask_eval,bench_candidate_interval_cycles,2
mask_eval,bench_input_stall_cycles,0
mask_eval,bench_latency_max_cycles,14
mask_eval,cell_area_um2,198422
mask_eval,core_area_um2,270447
mask_eval,die_area_um2,282759
mask_eval,excepted_endpoints,2
mask_eval,exceptions,3
mask_eval,hold_slack_ns,0.111061
mask_eval,period_ns,9.62
mask_eval,power_mw,10.1591
mask_eval,setup_slack_ns,0.061068
mask_eval,synth_cells,13910
mask_eval,timed_endpoints,17537
mask_eval,wire_length_um,1.23623e+06
