# floorplan
set site_width 0.48
set row_height 3.78
set macro_halo 12.0
set edge_gap 4.8
# The partition width holds its placed cells at 62% of the free core. At the
# 2040 um width the top's cells did not fit the strip (123% of its free area).
# Both outlines are the ones derived at RTL freeze (specification, Derived
# outline): the partition from the frozen RTL's placed cell area at 62%, the
# die at 1.3:1 over the partition column's height.
set partition_size {1346.88 515.0}
set top_size {2977.0 2290.0}
set partition_origin {15.36 30.24}
set partition_pitch 574.56
set partition_count 4
set channel_max 60.0
# A routing channel separates the weight table from the east edge, beyond
# the SRAMs' halo, for the wires between the pairs and the strip's east side.
set table_east_channel 36.0
set utilization_target 62.0

# pin edges by port-name pattern, first match wins
# Scan ports stand on the edge nearest their chain. The top's chains 0 to 15
# enter on the south edge and leave on the north, the ingest chains 16 to 19
# use the north edge, and the partitions' chains 20 to 51 the west edge,
# except those of u_part0 (20 to 27) on the south edge.
set pin_edges {
  azi_part {
    * east
  }
  azi_top {
    ingest_* north
    out_t* east
    status_* east
    core_clk south
    scan_en south
    {scan_in\[[0-9]\]} south
    {scan_in\[1[0-5]\]} south
    {scan_*\[1[6-9]\]} north
    {scan_out\[[0-9]\]} north
    {scan_out\[1[0-5]\]} north
    {scan_*\[2[0-7]\]} south
    scan_* west
    * south
  }
}

# placement
# At 0.88 the solver's lanes on the top packed more pins than global routing
# could give tracks for, and 0.80 lengthened the top's clock tree.
set place_density [dict get {azi_part 0.70 azi_top 0.85} $level]
set place_seed 1
set keep_pin_buffers [dict get {azi_part 0 azi_top 1} $level]

# repair
set slew_margin 10
set cap_margin 10

# scan chains of each level: clock, first chain, number of chains
set scan_chains {
  azi_part {core_clk 0 8}
  azi_top {core_clk 0 16 ingest_clk 16 4}
}
set scan_band 20.0
set scan_chain_max 1000

# stage margins
# Setup slack, in ns, that the repair of each stage aims at. Since the flow
# times each corner with sign-off's capacitance scale, the route stage's
# extraction reads endpoints near its margin within 0.011 ns (partition) and
# 0.009 ns (top) of sign-off, and the ECO stage repairs the routed database
# to the route margin, which therefore covers the loss to sign-off at both
# levels. The estimates of the earlier stages miss single long solver nets by
# more: near their margins the top's endpoints lose up to 0.15 ns from
# placement, 0.43 ns from the tree stage and 0.30 ns from global route, while
# the partition's lose at most 0.016 ns. Raising the top's placement and
# global-route margins to 0.15 and 0.40 ns moved those losses up with them
# (0.26, 0.47 and 0.58 ns), so the earlier margins stay repair aims.
set stage_setup_margin [dict get {
  azi_part {place 0.0 cts 0.25 global_route 0.10 route 0.07}
  azi_top {place 0.0 cts 0.25 global_route 0.25 route 0.10}
} $level]
# Hold into the kit's SRAMs needed 0.1 ns to survive sign-off extraction, and
# the same margin is kept at every endpoint.
set hold_margin 0.10

# clock tree
# The kit's fanout limit of 8 applies to clock nets too, so leaves take eight
# sinks at most. In the partition, tree buffers stand at most 40 rows
# apart. At the top that spacing made the path from the south-west clock pin
# to the far sinks a chain of about 37 buffers, and the flat insertion delay
# 5.20 ns against 5.1 ns. The clock routes on TopMetal1 and TopMetal2, whose
# resistance lets a tree buffer drive 400 um, which took the insertion to
# 3.75 ns with the skew unchanged (run 32).
# The skew limit keeps the tree inside the plan's aim of 0.3 ns.
set clock_cluster_size 8
set clock_cluster_diameter 60.0
set clock_buffer_distance [dict get {azi_part 151.2 azi_top 400.0} $level]
set clock_max_skew 0.25
set port_delay_cell sg13g2_dlygate4sd1_1

# global route
# Metal2 carries the pin access and Metal3 most of the short wires, so both
# are derated hard. The upper layers keep most of their tracks. The top's
# solver packs more pins into its rows than the partition does, and at the
# partition's values it used all of Metal2 and Metal4 that they leave, so the
# top keeps more of those layers.
set layer_adjustments [dict get {
  azi_part {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15}
  azi_top {Metal2 0.50 Metal3 0.45 Metal4 0.10 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15}
} $level]
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 10

# fill
# The decap cells break M1.b in the kit's deck, so rows take plain fill only.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# detailed route
set route_bottom_layer Metal1
