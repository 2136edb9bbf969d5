# deliberate fault for scripts/check_floorplan.tcl on the routed top: u_part2
# moved east, off the partition column
s/^\( *- u_part2 azi_part + FIXED ( \)\([0-9]* [0-9]* ) N ;\)$/\11\2/
