name,figure,value
azi_part,bench_compute_cycles,2865
azi_part,bench_compute_cycles_allowed,2865
azi_part,bench_solver_table_cycles,27438
azi_part,cell_area_um2,234333
azi_part,core_area_um2,679304
azi_part,die_area_um2,693643
azi_part,excepted_endpoints,0
azi_part,exceptions,5
azi_part,hold_slack_ns,0.057821
azi_part,period_ns,6.4516
azi_part,power_mw,16.3976
azi_part,setup_slack_ns,0.110234
azi_part,synth_cells,13105
azi_part,timed_endpoints,9262
azi_part,wire_length_um,760000
azi_top,bench_compute_cycles,2865
azi_top,bench_compute_cycles_allowed,2865
azi_top,bench_solver_table_cycles,27438
azi_top,cell_area_um2,1.91202e+06
azi_top,compute_cycle_ratio,1
azi_top,core_area_um2,6.77238e+06
azi_top,die_area_um2,6.81733e+06
azi_top,excepted_endpoints,36358
azi_top,exceptions,18
azi_top,hold_slack_ns,0.085891
azi_top,max_delays_ns,26.4516
azi_top,period_ns,6.4516
azi_top,power_mw,154.078
azi_top,setup_slack_ns,0.09272
azi_top,synth_cells,74774
azi_top,timed_endpoints,108547
azi_top,wire_length_um,6.82485e+06
