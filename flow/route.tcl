source flow/load.tcl
source flow/settings.tcl

set ::clock_tree_built 1
read_constraints
set_wire_rc -signal -layers $signal_layers
set_wire_rc -clock -layers [lrange $signal_layers end-1 end]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
run_hook route

# detailed route
detailed_route \
  -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $max_routing_layer \
  -output_drc $build/route_drc.rpt \
  -verbose 1

# router markers and antennas
# A route that leaves markers or antenna violations stops the flow here. Its
# database is kept as route_unclean.odb for a look.
set handle [open $build/route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
set antenna_nets [check_antennas]
puts "router markers $markers, antenna nets $antenna_nets"
run_hook route_reports
if {$markers > 0 || $antenna_nets > 0} {
  write_db $build/route_unclean.odb
  error "detailed route left $markers markers and $antenna_nets antenna nets"
}

write_db $build/route.odb
