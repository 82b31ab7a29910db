name,figure,value
fireworm_chip,bench_depth_beats_per_link_cycle,1
fireworm_chip,bench_latency_link_cycles,30
fireworm_chip,bench_latency_spread_link_cycles,0
fireworm_chip,bench_workload_end_ns,169406
fireworm_chip,bench_workload_start_ns,118206
fireworm_chip,cell_area_um2,818.294
fireworm_chip,core_area_um2,4.01723e+06
fireworm_chip,die_area_um2,8.00415e+06
fireworm_chip,excepted_endpoints,4
fireworm_chip,exceptions,4
fireworm_chip,hold_slack_ns,0.120379
fireworm_chip,max_delays_ns,8.51
fireworm_chip,period_ns,8.51
fireworm_chip,power_mw,89.3205
fireworm_chip,setup_slack_ns,0.675395
fireworm_chip,synth_cells,49
fireworm_chip,timed_endpoints,89
fireworm_chip,wire_length_um,14048.7
fireworm_core,bench_depth_beats_per_link_cycle,1
fireworm_core,bench_latency_link_cycles,30
fireworm_core,bench_latency_spread_link_cycles,0
fireworm_core,bench_workload_end_ns,169406
fireworm_core,bench_workload_start_ns,118206
fireworm_core,cell_area_um2,674080
fireworm_core,core_area_um2,2.68336e+06
fireworm_core,die_area_um2,2.75911e+06
fireworm_core,excepted_endpoints,904
fireworm_core,exceptions,22
fireworm_core,hold_slack_ns,0.048651
fireworm_core,max_delays_ns,8.51
fireworm_core,period_ns,8.51
fireworm_core,power_mw,65.3914
fireworm_core,setup_slack_ns,-0.760558
fireworm_core,synth_cells,27228
fireworm_core,timed_endpoints,38220
fireworm_core,wire_length_um,2.76506e+06
