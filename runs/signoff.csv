name,figure,value
vpc,bench_latency_max_cycles,24
vpc,bench_prims_per_cycle,2
vpc,cell_area_um2,14466.8
vpc,core_area_um2,39424.3
vpc,die_area_um2,41887.8
vpc,excepted_endpoints,884
vpc,exceptions,14
vpc,hold_slack_ns,0.004564
vpc,max_delays_ns,14.221
vpc,period_ns,0.888
vpc,power_mw,203.762
vpc,setup_slack_ns,0.010327
vpc,synth_cells,100944
vpc,timed_endpoints,52892
vpc,wire_length_um,706063
