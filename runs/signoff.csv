name,figure,value
azi_part,bench_cycles,2922
azi_part,bench_results,2000
azi_part,cell_area_um2,237238
azi_part,core_area_um2,679304
azi_part,die_area_um2,693643
azi_part,excepted_endpoints,0
azi_part,exceptions,5
azi_part,hold_slack_ns,0.075411
azi_part,period_ns,6.4516
azi_part,power_mw,41.1847
azi_part,setup_slack_ns,0.311639
azi_part,synth_cells,13229
azi_part,timed_endpoints,9262
azi_part,wire_length_um,766909
azi_top,bench_compute_cycles,2865
azi_top,bench_compute_cycles_allowed,2865
azi_top,bench_solver_table_cycles,27438
azi_top,cell_area_um2,1.94464e+06
azi_top,compute_cycle_ratio,1
azi_top,core_area_um2,6.77238e+06
azi_top,die_area_um2,6.81733e+06
azi_top,excepted_endpoints,36358
azi_top,exceptions,18
azi_top,hold_slack_ns,0.097257
azi_top,max_delays_ns,26.4516
azi_top,period_ns,6.4516
azi_top,power_mw,255.856
azi_top,setup_slack_ns,0.130059
azi_top,synth_cells,75387
azi_top,timed_endpoints,108547
azi_top,wire_length_um,7.0538e+06
