source flow/load.tcl
source flow/settings.tcl

set ::clock_tree_built 1
read_constraints
set_wire_rc -signal -layers $signal_layers
set_wire_rc -clock -layers [lrange $signal_layers end-1 end]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  if {$layer in $routing_layers} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
run_hook global_route

# global route
# An overflow stops the stage here, with the congestion report written.
global_route -congestion_report_file $build/global_route_congestion.rpt -verbose

# timing as routed
estimate_parasitics -global_routing
puts "before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# repair on the routes
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin [dict get $stage_setup_margin global_route]
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $build/global_route_congestion.rpt

# antennas
# The partition's abstract carries the gate, diffusion and wire areas of its
# side of every pin, so a net that crosses a partition's edge is judged whole
# and gets a diode only where the rules need one.
estimate_parasitics -global_routing
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_antennas

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# reports
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach scene $scenes {
  puts "scene $scene"
  report_checks -path_delay min_max -corner $scene -format slack_only -digits 3
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $build/global_route_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 3 > $build/global_route_hold_paths.rpt
report_checks -path_delay max -through [get_pins -hierarchical */A_DOUT*] -corner slow -format full_clock_expanded -digits 3 > $build/global_route_sram_read.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/global_route_electrical.rpt
report_design_area
run_hook global_route_reports

write_db $build/global_route.odb
