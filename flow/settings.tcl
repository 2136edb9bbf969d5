# floorplan
set site_width 0.48
set row_height 3.78
set macro_halo 12.0
set edge_gap 4.8

# placement
set place_seed 1
set sram_capture_fixed 0

# repair
set slew_margin 10
set cap_margin 10

# scan
set scan_band 20.0
set scan_chain_max 1000

# hold
# Hold into the kit's SRAMs needed 0.1 ns to survive sign-off extraction.
# Register endpoints gain hold slack from the tree stage to the routed
# database, and 0.03 ns left none of them short at sign-off, so the SRAM
# inputs alone keep the larger margin.
set hold_margin 0.03
set sram_hold_margin 0.10

# useful skew in the ECO stage
# A sg13g2_buf_2 driving one clock gate adds about 0.1 ns, so six of them
# cover a gate whose registers the tree clocks up to 0.6 ns early, the
# top's whole spread of clock arrivals.
set useful_skew_buffer sg13g2_buf_2
set useful_skew_buffers 6

# clock tree
# The kit's fanout limit of 8 applies to clock nets too, so leaves take eight
# sinks at most. The skew limit keeps the tree inside the plan's aim of
# 0.3 ns.
set clock_cluster_size 8
# Leaf clusters stay well inside 60 um, since the slew aim below bounds them
# first. Wider clusters took larger leaf buffers or split into smaller ones.
set clock_cluster_diameter 60.0
set clock_max_skew 0.25
# The tree builder aims the leaves at the clock paths' transition limit,
# within twice the library's own pace (0.115 ns here). At the library's aim
# of 0.084 ns a sg13g2_buf_2 leaf drove four or five flops, and the
# partition's tree took 434 buffers. Sign-off allows 0.15 ns at register
# clock pins at the typical corner.
set clock_sink_slew 0.15
# With every size of the kit's list the upper levels took sg13g2_buf_8 and
# _16 cells, which cost more power than the buffers they saved. Leaves of
# sg13g2_buf_2 drive six to eight flops at the slew aim.
set clock_tree_buffers {sg13g2_buf_4 sg13g2_buf_2}
set clock_leaf_buffer sg13g2_buf_2
set clock_root_buffer sg13g2_buf_16
set port_delay_cell sg13g2_dlygate4sd1_1
set case_port_delay_cell $port_delay_cell

# antennas
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 10

# spare cells
# One group a tile of spare_pitch microns with free rows, and
# spare_channel_groups in each channel between two SRAMs. A group carries the
# gates that a small functional change usually needs, one flop of the
# design's scan and reset style, and two diodes for rerouted nets. The
# specification derives the pitch (Spare cells).
set spare_pitch 200.0
set spare_channel_groups 3
set spare_grid 10.0
set spare_group {
  inverter sg13g2_inv_2 2
  nand sg13g2_nand2_1 2
  nor sg13g2_nor2_1 2
  mux sg13g2_mux2_1 1
  aoi sg13g2_a21oi_1 1
  oai sg13g2_o21ai_1 1
  buffer sg13g2_buf_2 1
  flop sg13g2_sdfrbpq_1 1
  diode sg13g2_antennanp 2
}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 8
set spare_group_width 40.0

# fill
# The decap cells break M1.b in the kit's deck, so rows take plain fill only.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# detailed route
set route_bottom_layer Metal1

# the design's outline, then the settings of the level
source flow/design.tcl
source flow/$level/settings.tcl
