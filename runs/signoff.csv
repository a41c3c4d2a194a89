name,figure,value
wcp,bench_cycles,4368
wcp,bench_flits_per_kcycle,250
wcp,bench_latency_cycles,10
wcp,cell_area_um2,10977.3
wcp,core_area_um2,35430.2
wcp,die_area_um2,37114.4
wcp,excepted_endpoints,204
wcp,exceptions,14
wcp,hold_slack_ns,0.008783
wcp,max_delays_ns,1.25
wcp,period_ns,1.25
wcp,power_mw,88.7455
wcp,setup_slack_ns,0.007678
wcp,synth_cells,51578
wcp,timed_endpoints,67990
wcp,wire_length_um,839262
