# pin edges by port-name pattern, first match wins
# Scan ports stand on the edge nearest their chain. The top's chains 0 to 15
# enter on the south edge and leave on the north, the ingest chains 16 to 19
# use the north edge, and the partitions' chains 20 to 51 the west edge,
# except those of u_part0 (20 to 27) on the south edge.
set pin_edges {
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
set pin_pitch_tracks 4

# placement
# At 0.88 the solver's lanes packed more pins than global routing could give
# tracks for. In the smaller strip 0.85 still left the lanes' storage over
# the tracks where the lanes meet the broadcast registers, and 0.80 spreads
# them, for a longer clock tree (runs 50 to 53).
set place_density 0.80
set keep_pin_buffers 1
# The weight table's read path spends the SRAM's access time, and one
# placement of its capture flops missed by 0.013 ns, so the floorplan fixes
# them at the SRAM pins.
set sram_capture_fixed 1

# scan chains: clock, first chain, number of chains
set scan_chains {core_clk 0 16 ingest_clk 16 4}

# stage margins
# Setup slack, in ns, that the repair of each stage aims at. Since the flow
# times each corner with sign-off's capacitance scale, the route stage's
# extraction reads endpoints near its margin within 0.009 ns of sign-off,
# and the ECO stage repairs the routed database to the route margin. The
# estimates of the earlier stages miss single long solver nets by more: near
# their margins endpoints lose up to 0.15 ns from placement, 0.43 ns from the
# tree stage and 0.30 ns from global route. Raising the placement and
# global-route margins to 0.15 and 0.40 ns moved those losses up with them
# (0.26, 0.47 and 0.58 ns), so the earlier margins stay repair aims.
set stage_setup_margin {place 0.0 cts 0.25 global_route 0.25 route 0.10}

# clock tree
# At the partition's spacing of 40 rows, the path from the south-west clock
# pin to the far sinks was a chain of about 37 buffers, and the flat
# insertion delay 5.20 ns against 5.1 ns. The clock routes on TopMetal1 and
# TopMetal2, whose resistance lets a tree buffer drive 400 um, which took the
# insertion to 3.75 ns with the skew unchanged (run 32).
set clock_buffer_distance 400.0
# The storage behind the top's clock gates is placed by bit, so the
# registers of one gate stand about 18 um apart, and leaves of 60 um took
# two or three of them. Leaves of 120 um take five to seven, and the tree
# had 4,314 buffers in place of 6,741.
set clock_cluster_diameter 120.0
# Such leaves need more drive than a sg13g2_buf_2, and a tree of
# sg13g2_buf_4 and _2 alone was 32 levels deep with 5.0 ns of insertion, so
# the top keeps every size and lets the tree builder size its leaves.
set clock_tree_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set clock_leaf_buffer ""
# Every clock gate's tree has a root cell of its own. With the kit's
# sg13g2_buf_16 as the root, 262 of the 268 gates drove one.
set clock_root_buffer sg13g2_buf_4

# global route
# The solver packs more pins into its rows than the partition does, and at
# the partition's adjustments it used all of Metal2 and Metal4 that they
# leave, so the top keeps more of those layers.
set layer_adjustments {Metal2 0.50 Metal3 0.45 Metal4 0.10 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15}
