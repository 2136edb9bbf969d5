# outline
lassign $partition_size die_width die_height
set core_margin_x [expr {6 * $site_width}]
set core_margin_y $row_height
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $kit_dir/tracks_$level.tcl

# line banks
# Two banks sit on the north edge in R0 and two on the south edge in MX, so
# that all four pin edges (the bottom edge of the macro) face the logic band
# between them. The west end keeps the east part free for the MAC array.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_256x48* [[$inst getMaster] getName]]} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  error "expected four line banks, found [llength $banks]: $banks"
}

set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set bank_gap [expr {40 * $site_width}]

set west_x $edge_gap
set east_x [expr {$west_x + $bank_width + $bank_gap}]
set north_y [expr {$die_height - $edge_gap - $bank_height}]
set south_y $edge_gap
set bank_places [list \
  [list $west_x $north_y R0] \
  [list $east_x $north_y R0] \
  [list $west_x $south_y MX] \
  [list $east_x $south_y MX]]

foreach name $banks place $bank_places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# Every pin is on the east edge, toward the top's strip. The clock pin sits
# at mid-height so that the partition's tree starts at its centre line.
set pin_layer Metal3
set clock_y [expr {$die_height / 2.0}]
place_pin -pin_name core_clk -layer $pin_layer -location [list $die_width $clock_y] -force_to_die_boundary

set edge_low 10
set edge_high [expr {$die_height - 10}]
set line_pins [get_ports {lb_*}]
set weight_pins [get_ports {wt_*}]
set other_pins [get_ports {tap_* cfg_* res_* core_rst_n scan_* test_mode}]
set_io_pin_constraint -pin_names $line_pins -region right:[expr {$clock_y + 110}]-$edge_high
set_io_pin_constraint -pin_names $weight_pins -region right:[expr {$clock_y - 105}]-[expr {$clock_y + 105}]
set_io_pin_constraint -pin_names $other_pins -region right:$edge_low-[expr {$clock_y - 110}]
# The placer keeps its pitch only among the pins that it places, so the
# clock pin's neighbours are held off by an excluded stretch.
set pin_pitch 0.84
place_pins -hor_layers $pin_layer -ver_layers Metal2 -min_distance 2 -min_distance_in_tracks \
  -exclude top:* -exclude bottom:* -exclude left:* \
  -exclude right:[expr {$clock_y - $pin_pitch}]-[expr {$clock_y + $pin_pitch}]
