name,figure,value
kve,bench_power_from_ns,17977
kve,bench_power_to_ns,20304
kve,bench_step_cycles,256
kve,bench_victim_latency,34
kve,cell_area_um2,10862.8
kve,core_area_um2,188138
kve,die_area_um2,361250
kve,excepted_endpoints,236
kve,exceptions,26
kve,hold_slack_ns,9.9e-05
kve,max_delays_ns,0.9
kve,period_ns,0.909
kve,power_mw,506.457
kve,setup_slack_ns,0.019288
kve,synth_cells,33669
kve,timed_endpoints,91446
kve,wire_length_um,1.60115e+06
kve_part,bench_power_from_ns,17977
kve_part,bench_power_to_ns,20304
kve_part,bench_step_cycles,256
kve_part,bench_victim_latency,34
kve_part,cell_area_um2,13879.3
kve_part,core_area_um2,39054.3
kve_part,die_area_um2,39912.8
kve_part,excepted_endpoints,0
kve_part,exceptions,4
kve_part,hold_slack_ns,0.006844
kve_part,period_ns,0.909
kve_part,power_mw,109.415
kve_part,setup_slack_ns,0.018005
kve_part,synth_cells,76839
kve_part,timed_endpoints,126360
kve_part,wire_length_um,554703
