name,figure,value
csc_bank,bench_hit_latency_max,6
csc_bank,bench_lookups_per_cycle,1
csc_bank,bench_update_latency_max,8
csc_bank,cell_area_um2,8889.82
csc_bank,core_area_um2,27933.1
csc_bank,die_area_um2,28370.5
csc_bank,excepted_endpoints,4
csc_bank,exceptions,6
csc_bank,hold_slack_ns,0.006138
csc_bank,period_ns,0.943
csc_bank,power_mw,73.5207
csc_bank,setup_slack_ns,0.003478
csc_bank,synth_cells,51220
csc_bank,timed_endpoints,43810
csc_bank,wire_length_um,556957
csc_dir,bench_hit_latency_max,6
csc_dir,bench_lookups_per_cycle,1
csc_dir,bench_update_latency_max,8
csc_dir,cell_area_um2,3004.24
csc_dir,core_area_um2,7202.8
csc_dir,die_area_um2,11062.7
csc_dir,excepted_endpoints,4
csc_dir,exceptions,6
csc_dir,hold_slack_ns,0.004004
csc_dir,period_ns,0.943
csc_dir,power_mw,30.1508
csc_dir,setup_slack_ns,0.008434
csc_dir,synth_cells,16331
csc_dir,timed_endpoints,17106
csc_dir,wire_length_um,205463
csc_top,bench_hit_latency_max,6
csc_top,bench_lookups_per_cycle,1
csc_top,bench_update_latency_max,8
csc_top,cell_area_um2,5007.95
csc_top,core_area_um2,165283
csc_top,die_area_um2,167081
csc_top,excepted_endpoints,36
csc_top,exceptions,8
csc_top,hold_slack_ns,0.002229
csc_top,max_delays_ns,0.943
csc_top,period_ns,0.943
csc_top,power_mw,358.826
csc_top,setup_slack_ns,0.00346
csc_top,synth_cells,21241
csc_top,timed_endpoints,30168
csc_top,wire_length_um,711722
