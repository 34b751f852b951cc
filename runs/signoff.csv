name,figure,value
swiftlet_stb,bench_cycles,3401
swiftlet_stb,bench_loads_per_kcycle,2000
swiftlet_stb,bench_stores_per_kcycle,1000
swiftlet_stb,cell_area_um2,8744.05
swiftlet_stb,core_area_um2,57741.5
swiftlet_stb,die_area_um2,59878.3
swiftlet_stb,excepted_endpoints,348
swiftlet_stb,exceptions,14
swiftlet_stb,hold_slack_ns,0.009203
swiftlet_stb,max_delays_ns,6.222
swiftlet_stb,period_ns,1.111
swiftlet_stb,power_mw,82.5537
swiftlet_stb,setup_slack_ns,0.025116
swiftlet_stb,synth_cells,48533
swiftlet_stb,timed_endpoints,41852
swiftlet_stb,wire_length_um,1.1115e+06
swiftlet_stb_1ghz,bench_cycles,3478
swiftlet_stb_1ghz,bench_loads_per_kcycle,2000
swiftlet_stb_1ghz,bench_stores_per_kcycle,1000
swiftlet_stb_1ghz,cell_area_um2,8703.22
swiftlet_stb_1ghz,core_area_um2,57741.5
swiftlet_stb_1ghz,die_area_um2,59878.3
swiftlet_stb_1ghz,excepted_endpoints,348
swiftlet_stb_1ghz,exceptions,14
swiftlet_stb_1ghz,hold_slack_ns,0.006164
swiftlet_stb_1ghz,max_delays_ns,6
swiftlet_stb_1ghz,period_ns,1
swiftlet_stb_1ghz,power_mw,91.233
swiftlet_stb_1ghz,setup_slack_ns,0.030928
swiftlet_stb_1ghz,synth_cells,48063
swiftlet_stb_1ghz,timed_endpoints,41852
swiftlet_stb_1ghz,wire_length_um,1.0791e+06
swiftlet_stb_eco,bench_commit_wait_edges,257
swiftlet_stb_eco,bench_cycles,3401
swiftlet_stb_eco,bench_loads_per_kcycle,2000
swiftlet_stb_eco,bench_stores_per_kcycle,1000
swiftlet_stb_eco,cell_area_um2,8754.04
swiftlet_stb_eco,core_area_um2,57741.5
swiftlet_stb_eco,die_area_um2,59878.3
swiftlet_stb_eco,eco_cells,111
swiftlet_stb_eco,excepted_endpoints,348
swiftlet_stb_eco,exceptions,14
swiftlet_stb_eco,hold_slack_ns,0.007269
swiftlet_stb_eco,max_delays_ns,6.222
swiftlet_stb_eco,period_ns,1.111
swiftlet_stb_eco,power_mw,82.619
swiftlet_stb_eco,setup_slack_ns,0.03632
swiftlet_stb_eco,synth_cells,49123
swiftlet_stb_eco,timed_endpoints,41868
swiftlet_stb_eco,wire_length_um,1.11509e+06
