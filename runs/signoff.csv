name,figure,value
wcp,bench_cycles,4368
wcp,bench_flits_per_kcycle,250
wcp,bench_latency_cycles,10
wcp,cell_area_um2,10984
wcp,core_area_um2,35430.2
wcp,die_area_um2,37114.4
wcp,excepted_endpoints,204
wcp,exceptions,14
wcp,hold_slack_ns,0.010007
wcp,max_delays_ns,1.25
wcp,period_ns,1.25
wcp,power_mw,86.3047
wcp,setup_slack_ns,0.016366
wcp,synth_cells,51578
wcp,timed_endpoints,67990
wcp,wire_length_um,837673
wcp_eco,bench_cycles,4368
wcp_eco,bench_flits_per_kcycle,250
wcp_eco,bench_latency_cycles,10
wcp_eco,cell_area_um2,11150.2
wcp_eco,core_area_um2,35430.2
wcp_eco,die_area_um2,37114.4
wcp_eco,excepted_endpoints,204
wcp_eco,exceptions,14
wcp_eco,hold_slack_ns,0.010423
wcp_eco,max_delays_ns,1.25
wcp_eco,period_ns,1.25
wcp_eco,power_mw,86.7543
wcp_eco,setup_slack_ns,0.057244
wcp_eco,synth_cells,51578
wcp_eco,timed_endpoints,67990
wcp_eco,wire_length_um,846513
