name,figure,value
csc_bank,bench_hit_latency_max,6
csc_bank,bench_lookups_per_cycle,1
csc_bank,bench_update_latency_max,8
csc_bank,cell_area_um2,8827.15
csc_bank,core_area_um2,26761.3
csc_bank,die_area_um2,27267
csc_bank,excepted_endpoints,4
csc_bank,exceptions,6
csc_bank,hold_slack_ns,0.003188
csc_bank,period_ns,0.943
csc_bank,power_mw,73.6525
csc_bank,setup_slack_ns,0.00308
csc_bank,synth_cells,49073
csc_bank,timed_endpoints,44068
csc_bank,wire_length_um,544866
csc_dir,bench_hit_latency_max,6
csc_dir,bench_lookups_per_cycle,1
csc_dir,bench_update_latency_max,8
csc_dir,cell_area_um2,3750.59
csc_dir,core_area_um2,11557.1
csc_dir,die_area_um2,11840
csc_dir,excepted_endpoints,4
csc_dir,exceptions,6
csc_dir,hold_slack_ns,-0.000404
csc_dir,period_ns,0.943
csc_dir,power_mw,31.5853
csc_dir,setup_slack_ns,-0.002288
csc_dir,synth_cells,20931
csc_dir,timed_endpoints,19858
csc_dir,wire_length_um,200854
csc_top,bench_hit_latency_max,6
csc_top,bench_lookups_per_cycle,1
csc_top,bench_update_latency_max,8
csc_top,cell_area_um2,6237.22
csc_top,core_area_um2,262634
csc_top,die_area_um2,264899
csc_top,excepted_endpoints,36
csc_top,exceptions,8
csc_top,hold_slack_ns,0.005337
csc_top,max_delays_ns,0.943
csc_top,period_ns,0.943
csc_top,power_mw,361.937
csc_top,setup_slack_ns,0.017745
csc_top,synth_cells,20970
csc_top,timed_endpoints,29766
csc_top,wire_length_um,1.06859e+06
