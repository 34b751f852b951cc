name,figure,value
swiftlet_stb,bench_cycles,3401
swiftlet_stb,bench_loads_per_kcycle,2000
swiftlet_stb,bench_stores_per_kcycle,1000
swiftlet_stb,cell_area_um2,8576.22
swiftlet_stb,core_area_um2,57741.5
swiftlet_stb,die_area_um2,59878.3
swiftlet_stb,excepted_endpoints,348
swiftlet_stb,exceptions,14
swiftlet_stb,hold_slack_ns,0.006491
swiftlet_stb,max_delays_ns,6.222
swiftlet_stb,period_ns,1.111
swiftlet_stb,power_mw,82.2545
swiftlet_stb,setup_slack_ns,0.036165
swiftlet_stb,synth_cells,48775
swiftlet_stb,timed_endpoints,41852
swiftlet_stb,wire_length_um,1.07289e+06
swiftlet_stb_1ghz,bench_cycles,3478
swiftlet_stb_1ghz,bench_loads_per_kcycle,2000
swiftlet_stb_1ghz,bench_stores_per_kcycle,1000
swiftlet_stb_1ghz,cell_area_um2,8675.74
swiftlet_stb_1ghz,core_area_um2,57741.5
swiftlet_stb_1ghz,die_area_um2,59878.3
swiftlet_stb_1ghz,excepted_endpoints,348
swiftlet_stb_1ghz,exceptions,14
swiftlet_stb_1ghz,hold_slack_ns,0.007494
swiftlet_stb_1ghz,max_delays_ns,6
swiftlet_stb_1ghz,period_ns,1
swiftlet_stb_1ghz,power_mw,90.7765
swiftlet_stb_1ghz,setup_slack_ns,0.018912
swiftlet_stb_1ghz,synth_cells,48513
swiftlet_stb_1ghz,timed_endpoints,41852
swiftlet_stb_1ghz,wire_length_um,1.08122e+06
swiftlet_stb_eco,bench_commit_wait_edges,257
swiftlet_stb_eco,bench_cycles,3401
swiftlet_stb_eco,bench_loads_per_kcycle,2000
swiftlet_stb_eco,bench_stores_per_kcycle,1000
swiftlet_stb_eco,cell_area_um2,8582.27
swiftlet_stb_eco,core_area_um2,57741.5
swiftlet_stb_eco,die_area_um2,59878.3
swiftlet_stb_eco,eco_cells,84
swiftlet_stb_eco,excepted_endpoints,348
swiftlet_stb_eco,exceptions,14
swiftlet_stb_eco,hold_slack_ns,0.006493
swiftlet_stb_eco,max_delays_ns,6.222
swiftlet_stb_eco,period_ns,1.111
swiftlet_stb_eco,power_mw,82.2986
swiftlet_stb_eco,setup_slack_ns,0.036872
swiftlet_stb_eco,synth_cells,48674
swiftlet_stb_eco,timed_endpoints,41868
swiftlet_stb_eco,wire_length_um,1.0755e+06
