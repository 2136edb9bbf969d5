# laypnr: opens, dead ends and rings by metal alone on the routed database
set wiring_faults [check_wiring]
set handle [open $build/route_wiring.txt w]
puts $handle "wiring faults $wiring_faults"
close $handle
puts "wiring faults $wiring_faults"
