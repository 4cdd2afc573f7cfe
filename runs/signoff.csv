name,figure,value
l0tp_top,bench_candidate_interval_cycles,2
l0tp_top,bench_input_stall_cycles,0
l0tp_top,bench_latency_max_cycles,14
l0tp_top,cell_area_um2,555226
l0tp_top,core_area_um2,6.85879e+06
l0tp_top,die_area_um2,6.9732e+06
l0tp_top,excepted_endpoints,6734
l0tp_top,exceptions,10
l0tp_top,hold_slack_ns,0.099561
l0tp_top,max_delays_ns,9.62
l0tp_top,period_ns,9.62
l0tp_top,power_mw,195.942
l0tp_top,setup_slack_ns,0.352554
l0tp_top,synth_cells,31390
l0tp_top,timed_endpoints,40076
l0tp_top,wire_length_um,4.5142e+06
mask_eval,bench_candidate_interval_cycles,2
mask_eval,bench_input_stall_cycles,0
mask_eval,bench_latency_max_cycles,14
mask_eval,cell_area_um2,157973
mask_eval,core_area_um2,226267
mask_eval,die_area_um2,237533
mask_eval,excepted_endpoints,2
mask_eval,exceptions,3
mask_eval,hold_slack_ns,0.117852
mask_eval,period_ns,9.62
mask_eval,power_mw,9.50418
mask_eval,setup_slack_ns,0.696132
mask_eval,synth_cells,11728
mask_eval,timed_endpoints,14714
mask_eval,wire_length_um,1.01528e+06
