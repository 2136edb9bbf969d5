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
