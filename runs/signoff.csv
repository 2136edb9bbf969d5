name,figure,value
azi_part,bench_compute_cycles,2865
azi_part,bench_compute_cycles_allowed,2865
azi_part,bench_solver_table_cycles,27438
azi_part,cell_area_um2,235349
azi_part,core_area_um2,681249
azi_part,die_area_um2,695621
azi_part,excepted_endpoints,0
azi_part,exceptions,5
azi_part,hold_slack_ns,0.084786
azi_part,period_ns,6.4516
azi_part,power_mw,17.9945
azi_part,setup_slack_ns,0.173749
azi_part,synth_cells,13105
azi_part,timed_endpoints,9262
azi_part,wire_length_um,761440
azi_top,bench_compute_cycles,2865
azi_top,bench_compute_cycles_allowed,2865
azi_top,bench_solver_table_cycles,27438
azi_top,cell_area_um2,1.90369e+06
azi_top,compute_cycle_ratio,1
azi_top,core_area_um2,6.77894e+06
azi_top,die_area_um2,6.8242e+06
azi_top,excepted_endpoints,36358
azi_top,exceptions,18
azi_top,hold_slack_ns,0.070515
azi_top,max_delays_ns,26.4516
azi_top,period_ns,6.4516
azi_top,power_mw,160.659
azi_top,setup_slack_ns,-0.000862
azi_top,synth_cells,74701
azi_top,timed_endpoints,108547
azi_top,wire_length_um,6.84706e+06
