name,figure,value
azi_part,bench_cycles,2922
azi_part,bench_results,2000
azi_part,cell_area_um2,260564
azi_part,core_area_um2,679304
azi_part,die_area_um2,693643
azi_part,excepted_endpoints,0
azi_part,exceptions,5
azi_part,hold_slack_ns,0.062864
azi_part,period_ns,6.4516
azi_part,power_mw,36.5207
azi_part,setup_slack_ns,0.290406
azi_part,synth_cells,13450
azi_part,timed_endpoints,9398
azi_part,wire_length_um,831107
azi_top,bench_compute_cycles,2865
azi_top,bench_compute_cycles_allowed,2865
azi_top,bench_solver_table_cycles,27438
azi_top,cell_area_um2,1.90831e+06
azi_top,compute_cycle_ratio,1
azi_top,core_area_um2,6.43534e+06
azi_top,die_area_um2,6.47563e+06
azi_top,excepted_endpoints,34602
azi_top,exceptions,18
azi_top,hold_slack_ns,0.027884
azi_top,max_delays_ns,26.4516
azi_top,period_ns,6.4516
azi_top,power_mw,214.576
azi_top,setup_slack_ns,0.125668
azi_top,synth_cells,78956
azi_top,timed_endpoints,103637
azi_top,wire_length_um,6.79733e+06
azi_top_eco,bench_compute_cycles,2865
azi_top_eco,bench_compute_cycles_allowed,2865
azi_top_eco,bench_solver_table_cycles,27438
azi_top_eco,cell_area_um2,1.95471e+06
azi_top_eco,compute_cycle_ratio,1
azi_top_eco,core_area_um2,6.77238e+06
azi_top_eco,die_area_um2,6.81733e+06
azi_top_eco,excepted_endpoints,36350
azi_top_eco,exceptions,18
azi_top_eco,hold_slack_ns,0.048357
azi_top_eco,max_delays_ns,26.4516
azi_top_eco,period_ns,6.4516
azi_top_eco,power_mw,259.878
azi_top_eco,setup_slack_ns,0.067951
azi_top_eco,synth_cells,75235
azi_top_eco,timed_endpoints,108813
azi_top_eco,wire_length_um,7.05201e+06
