# floorplan
set site_width 0.48
set row_height 3.78
set macro_halo 12.0
set edge_gap 4.8
# The partition width holds its placed cells at 62% of the free core. At the
# 2040 um width the top's cells did not fit the strip (123% of its free area).
set partition_size {1350.72 515.0}
set top_size {2980.0 2290.0}
set partition_origin {15.36 30.24}
set partition_pitch 574.56
set partition_count 4
set channel_max 60.0
set utilization_target 62.0

# pin edges by port-name pattern, first match wins
set pin_edges {
  azi_part {
    * east
  }
  azi_top {
    ingest_* north
    out_t* east
    status_* east
    core_clk south
    * south
  }
}

# placement
set place_density [dict get {azi_part 0.70 azi_top 0.88} $level]
set place_seed 1

# repair
set slew_margin 10
set cap_margin 10
set setup_margin 0.0

# scan chains of each level: clock, first chain, number of chains
set scan_chains {
  azi_part {core_clk 0 8}
  azi_top {core_clk 0 16 ingest_clk 16 4}
}
set scan_band 20.0
set scan_chain_max 1000
