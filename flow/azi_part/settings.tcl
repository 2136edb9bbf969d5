# pin edges by port-name pattern, first match wins
set pin_edges {
  * east
}
set pin_pitch_tracks 2

# placement
set place_density 0.70
set keep_pin_buffers 0

# scan chains: clock, first chain, number of chains
set scan_chains {core_clk 0 8}

# stage margins
# Setup slack, in ns, that the repair of each stage aims at. Near its margin
# the route stage's extraction reads endpoints within 0.011 ns of sign-off,
# and the earlier stages lose at most 0.016 ns (run 36).
set stage_setup_margin {place 0.0 cts 0.25 global_route 0.10 route 0.07}

# clock tree
# At 40 rows apart the way from the east clock pin to the west sinks took 13
# levels of buffers. At 80 rows it takes 7, with less insertion and skew. At
# 120 rows the tree skew rose by 0.09 ns.
set clock_buffer_distance 302.4

# global route
# Metal2 carries the pin access and Metal3 most of the short wires, so both
# are derated hard. The upper layers keep most of their tracks.
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15}
