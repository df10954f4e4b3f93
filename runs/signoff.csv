name,figure,value
sf_slice,bench_decision_latency_cycles,8
sf_slice,bench_local_requests_per_cycle,1
sf_slice,bench_remote_requests_per_cycle,1
sf_slice,bench_same_slice_local_requests_per_cycle,0.451
sf_slice,cell_area_um2,3196.33
sf_slice,core_area_um2,11169.6
sf_slice,die_area_um2,11899
sf_slice,excepted_endpoints,0
sf_slice,exceptions,4
sf_slice,hold_slack_ns,0.011383
sf_slice,period_ns,1.111
sf_slice,power_mw,20.4622
sf_slice,setup_slack_ns,0.030696
sf_slice,synth_cells,14837
sf_slice,timed_endpoints,18096
sf_slice,wire_length_um,130738
sf_top,bench_decision_latency_cycles,8
sf_top,bench_local_requests_per_cycle,1
sf_top,bench_remote_requests_per_cycle,1
sf_top,bench_same_slice_local_requests_per_cycle,0.451
sf_top,cell_area_um2,2913.07
sf_top,core_area_um2,135940
sf_top,die_area_um2,136794
sf_top,excepted_endpoints,1202
sf_top,exceptions,16
sf_top,hold_slack_ns,0.012262
sf_top,max_delays_ns,5.111
sf_top,period_ns,1.111
sf_top,power_mw,168.496
sf_top,setup_slack_ns,0.069546
sf_top,synth_cells,14973
sf_top,timed_endpoints,18496
sf_top,wire_length_um,260483
sf_top_eco1,bench_decision_latency_cycles,8
sf_top_eco1,bench_local_requests_per_cycle,1
sf_top_eco1,bench_remote_requests_per_cycle,1
sf_top_eco1,bench_same_slice_local_requests_per_cycle,0.451
sf_top_eco1,cell_area_um2,2923.57
sf_top_eco1,core_area_um2,135940
sf_top_eco1,die_area_um2,136794
sf_top_eco1,excepted_endpoints,1250
sf_top_eco1,exceptions,16
sf_top_eco1,hold_slack_ns,0.012113
sf_top_eco1,max_delays_ns,5.111
sf_top_eco1,period_ns,1.111
sf_top_eco1,power_mw,168.519
sf_top_eco1,setup_slack_ns,0.069833
sf_top_eco1,synth_cells,14967
sf_top_eco1,timed_endpoints,18528
sf_top_eco1,wire_length_um,267018
