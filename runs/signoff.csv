name,figure,value
csc_bank,bench_hit_latency_max,6
csc_bank,bench_lookups_per_cycle,1
csc_bank,bench_update_latency_max,8
csc_bank,cell_area_um2,8153.37
csc_bank,core_area_um2,26939.1
csc_bank,die_area_um2,27447.6
csc_bank,excepted_endpoints,4
csc_bank,exceptions,6
csc_bank,hold_slack_ns,0.005803
csc_bank,period_ns,0.943
csc_bank,power_mw,72.1237
csc_bank,setup_slack_ns,0.002964
csc_bank,synth_cells,44896
csc_bank,timed_endpoints,40800
csc_bank,wire_length_um,520254
csc_dir,bench_hit_latency_max,6
csc_dir,bench_lookups_per_cycle,1
csc_dir,bench_update_latency_max,8
csc_dir,cell_area_um2,2990.61
csc_dir,core_area_um2,7179.4
csc_dir,die_area_um2,11038.9
csc_dir,excepted_endpoints,4
csc_dir,exceptions,6
csc_dir,hold_slack_ns,0.005911
csc_dir,period_ns,0.943
csc_dir,power_mw,30.195
csc_dir,setup_slack_ns,0.00244
csc_dir,synth_cells,16199
csc_dir,timed_endpoints,17090
csc_dir,wire_length_um,185513
csc_top,bench_hit_latency_max,6
csc_top,bench_lookups_per_cycle,1
csc_top,bench_update_latency_max,8
csc_top,cell_area_um2,4842.47
csc_top,core_area_um2,161009
csc_top,die_area_um2,162783
csc_top,excepted_endpoints,36
csc_top,exceptions,8
csc_top,hold_slack_ns,0.001661
csc_top,max_delays_ns,0.943
csc_top,period_ns,0.943
csc_top,power_mw,353.015
csc_top,setup_slack_ns,0.035838
csc_top,synth_cells,21091
csc_top,timed_endpoints,29936
csc_top,wire_length_um,662596
