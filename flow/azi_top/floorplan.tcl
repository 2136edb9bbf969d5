# outline
lassign $top_size die_width die_height
set core_margin_x [expr {6 * $site_width}]
set core_margin_y $row_height
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $kit_dir/tracks_$level.tcl

proc masters_matching {pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# partition column
# The four partitions stand in R0 along the west edge at the planned pitch,
# with their pins on the east edge facing the strip. The origin and pitch are
# multiples of the row height, so the partitions' rows and tracks line up
# with the top's.
set partitions [masters_matching azi_part]
if {[llength $partitions] != $partition_count} {
  error "expected $partition_count partitions, found [llength $partitions]"
}
lassign $partition_origin column_x column_y
set index 0
foreach name $partitions {
  set y [expr {$column_y + $index * $partition_pitch}]
  place_macro -macro_name $name -location [list $column_x $y] -orientation R0 -exact
  incr index
}
set strip_x [expr {$column_x + [lindex $partition_size 0]}]
set column_top [expr {$column_y + ($partition_count - 1) * $partition_pitch + [lindex $partition_size 1]}]
set column_middle [expr {($column_y + $column_top) / 2.0}]

# weight table
# Eight SRAMs form four pairs on the strip's east side, centred on the
# partition column. The lower SRAM of a pair is MX and the upper R0, so their
# pin edges face each other across the pair's capture channel, which opens
# west toward the sequencer and the broadcast registers.
set weight_srams [masters_matching RM_IHPSG13_1P_256x48*]
if {[llength $weight_srams] != 8} {
  error "expected eight weight table SRAMs, found [llength $weight_srams]"
}
set sram_master [[[ord::get_db_block] findInst [lindex $weight_srams 0]] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set capture_channel [expr {16 * $row_height}]
set pair_gap [expr {10 * $row_height}]
set pair_height [expr {2 * $sram_height + $capture_channel}]
set table_height [expr {4 * $pair_height + 3 * $pair_gap}]
set table_x [expr {$die_width - $edge_gap - $sram_width}]
set table_y [expr {$column_middle - $table_height / 2.0}]
for {set pair 0} {$pair < 4} {incr pair} {
  set lower_y [expr {$table_y + $pair * ($pair_height + $pair_gap)}]
  set upper_y [expr {$lower_y + $sram_height + $capture_channel}]
  place_macro -macro_name [lindex $weight_srams [expr {2 * $pair}]] -location [list $table_x $lower_y] -orientation MX
  place_macro -macro_name [lindex $weight_srams [expr {2 * $pair + 1}]] -location [list $table_x $upper_y] -orientation R0
}
set table_bottom $table_y

# kernel table
# It sits at the south end of the strip beside the solver, in MX so that its
# pins face north into the solver.
set kernel [masters_matching RM_IHPSG13_1P_256x32*]
if {[llength $kernel] != 1} {
  error "expected one kernel table SRAM, found [llength $kernel]"
}
set kernel_x [expr {$strip_x + 2 * $macro_halo}]
place_macro -macro_name [lindex $kernel 0] -location [list $kernel_x $edge_gap] -orientation MX

# halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# Ingest enters on the north edge over the strip, with its clock in the
# middle of the group. The output stream and status leave on the east edge
# below the weight table, beside the merger. core_clk enters at the
# south-west corner, where the chip's clock generator sits, and the reset and
# test pins take the south edge under the strip.
set north_layer Metal4
set side_layer Metal3
set strip_middle [expr {($strip_x + $die_width) / 2.0}]
place_pin -pin_name ingest_clk -layer $north_layer -location [list $strip_middle $die_height] -force_to_die_boundary
place_pin -pin_name core_clk -layer $north_layer -location [list [expr {$column_x / 2.0}] 0] -force_to_die_boundary

set pin_margin 10
set_io_pin_constraint -pin_names [get_ports {ingest_*}] \
  -region top:[expr {$strip_x + $pin_margin}]-[expr {$die_width - $pin_margin}]
set_io_pin_constraint -pin_names [get_ports {out_t* status_*}] \
  -region right:$pin_margin-[expr {$table_bottom - $macro_halo}]
set_io_pin_constraint -pin_names [get_ports {core_rst_n scan_* test_mode}] \
  -region bottom:$strip_x-[expr {$die_width - $pin_margin}]
place_pins -hor_layers $side_layer -ver_layers $north_layer -min_distance 4 -min_distance_in_tracks \
  -exclude left:*
