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
vpc_eco,bench_latency_max_cycles,24
vpc_eco,bench_prims_per_cycle,2
vpc_eco,cell_area_um2,14657.2
vpc_eco,core_area_um2,39424.3
vpc_eco,die_area_um2,41887.8
vpc_eco,excepted_endpoints,1012
vpc_eco,exceptions,14
vpc_eco,hold_slack_ns,0.003957
vpc_eco,max_delays_ns,14.221
vpc_eco,period_ns,0.888
vpc_eco,power_mw,204.24
vpc_eco,setup_slack_ns,0.01357
vpc_eco,synth_cells,101200
vpc_eco,timed_endpoints,53472
vpc_eco,wire_length_um,729689
