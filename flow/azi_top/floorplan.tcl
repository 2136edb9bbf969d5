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

proc soft_blockage {x0 y0 x1 y1} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setSoft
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

# channels between partitions
# Global placement put link logic along these channels, and its wires then
# crowded them. A soft blockage keeps them for wires and repeaters.
set channels {}
for {set index 1} {$index < $partition_count} {incr index} {
  set channel_top [expr {$column_y + $index * $partition_pitch}]
  set channel_bottom [expr {$channel_top - $partition_pitch + [lindex $partition_size 1]}]
  soft_blockage $column_x $channel_bottom $strip_x $channel_top
  lappend channels [list $channel_bottom $channel_top]
}
set column_top [expr {$column_y + ($partition_count - 1) * $partition_pitch + [lindex $partition_size 1]}]

# margins of the column
# At the shorter die the strip's logic spilled into the rows under u_part0,
# and global routing overflowed where those cells' wires turned into the
# strip. The margins keep their rows for the clock root and the pin buffers.
soft_blockage 0 0 $strip_x $column_y
soft_blockage 0 $column_top $strip_x $die_height
set column_middle [expr {($column_y + $column_top) / 2.0}]

# weight table
# Eight SRAMs form four pairs on the strip's east side, centred on the
# partition column. The lower SRAM of a pair is MX and the upper R0, so their
# pin edges face each other across the pair's capture channel, which opens
# west toward the sequencer and the broadcast registers. A routing channel
# is left between the table and the east edge.
set weight_srams [masters_matching RM_IHPSG13_1P_256x48*]
if {[llength $weight_srams] != 8} {
  error "expected eight weight table SRAMs, found [llength $weight_srams]"
}
set block [ord::get_db_block]
set sram_master [[$block findInst [lindex $weight_srams 0]] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set capture_channel [expr {16 * $row_height}]
set pair_gap [expr {10 * $row_height}]
set pair_height [expr {2 * $sram_height + $capture_channel}]
set table_height [expr {4 * $pair_height + 3 * $pair_gap}]
set table_x [expr {$die_width - $edge_gap - $table_east_channel - $sram_width}]
set table_y [expr {$column_middle - $table_height / 2.0}]
for {set pair 0} {$pair < 4} {incr pair} {
  set lower_y [expr {$table_y + $pair * ($pair_height + $pair_gap)}]
  set upper_y [expr {$lower_y + $sram_height + $capture_channel}]
  place_macro -macro_name [lindex $weight_srams [expr {2 * $pair}]] -location [list $table_x $lower_y] -orientation MX
  place_macro -macro_name [lindex $weight_srams [expr {2 * $pair + 1}]] -location [list $table_x $upper_y] -orientation R0
}
set table_bottom $table_y
set table_top [expr {$table_y + $table_height}]

# channels of the table
# Global placement filled the capture channels with the broadcast select and
# data buffers, and the mouths of the channels could not carry their wires.
# Soft blockages keep it out of the capture channels, the gaps between pairs
# and the channel east of the table. The capture flops are moved to their
# SRAM pins after global placement and legalized there.
set table_east [expr {$table_x + $sram_width}]
for {set pair 0} {$pair < 4} {incr pair} {
  set lower_y [expr {$table_y + $pair * ($pair_height + $pair_gap)}]
  soft_blockage $table_x [expr {$lower_y + $sram_height}] $table_east [expr {$lower_y + $sram_height + $capture_channel}]
  if {$pair < 3} {
    soft_blockage $table_x [expr {$lower_y + $pair_height}] $table_east [expr {$lower_y + $pair_height + $pair_gap}]
  }
}
soft_blockage $table_east [expr {$table_bottom - $macro_halo}] [expr {$die_width - $edge_gap}] [expr {$table_top + $macro_halo}]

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

# Metal1 keep-out around the SRAMs
# The SRAM's layout has a wide Metal1 band along its pin edge, from the
# boundary inward, where its abstract has only one obstruction over the whole
# macro. The kit's wide-metal rule (M1.e) asks 0.22 um from such a band, and
# the router kept only the plain Metal1 spacing: the top's first whole
# sign-off found Metal1 via landings 0.2 um below weight-table SRAM 1. A
# routing obstruction on Metal1 in a ring outside each SRAM keeps the top's
# wires off that band. The SRAMs' pins are on Metal2, so their access is
# unchanged, and the halo holds no cells.
set sram_keepout 0.5
set metal1 [[[ord::get_db] getTech] findLayer Metal1]
foreach name [concat $weight_srams $kernel] {
  set box [[$block findInst $name] getBBox]
  set ring [ord::microns_to_dbu $sram_keepout]
  set x0 [expr {[$box xMin] - $ring}]
  set y0 [expr {[$box yMin] - $ring}]
  set x1 [expr {[$box xMax] + $ring}]
  set y1 [expr {[$box yMax] + $ring}]
  odb::dbObstruction_create $block $metal1 $x0 $y0 $x1 [$box yMin]
  odb::dbObstruction_create $block $metal1 $x0 [$box yMax] $x1 $y1
  odb::dbObstruction_create $block $metal1 $x0 [$box yMin] [$box xMin] [$box yMax]
  odb::dbObstruction_create $block $metal1 [$box xMax] [$box yMin] $x1 [$box yMax]
}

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
set kernel_east [expr {$kernel_x + [ord::dbu_to_microns [[[$block findInst [lindex $kernel 0]] getMaster] getWidth]] + $macro_halo}]
set_io_pin_constraint -pin_names [get_ports {core_rst_n scan_en test_mode}] \
  -region bottom:$kernel_east-[expr {$die_width - $pin_margin}]

# scan pins of the top's chains
# The chains are stitched after placement, so these ports have no loads yet
# and are spread by chain number. Each chain starts at the south end of its
# slab of flops and ends at the north end, and the ingest chains lie under
# the ingest pins.
proc spread_pins {names layer edge from to} {
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set location [dict get [list south [list $along 0] north [list $along $::die_height]] $edge]
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}
set south_chains {}
set north_chains {}
foreach {clock first count} $scan_chains {
  for {set index $first} {$index < $first + $count} {incr index} {
    if {$clock eq "ingest_clk"} {
      lappend north_chains "scan_in\[$index\]" "scan_out\[$index\]"
    } else {
      lappend south_chains "scan_in\[$index\]"
      lappend north_chains "scan_out\[$index\]"
    }
  }
}
spread_pins $south_chains $north_layer south $kernel_east [expr {$die_width - $pin_margin}]
spread_pins $north_chains $north_layer north [expr {$strip_x + $pin_margin}] [expr {$die_width - $pin_margin}]

# scan pins of the partitions
# A partition's chains enter and leave on the west edge in the channel below
# it, and run east along that channel to the partition's pins. Those of
# u_part0 take the south edge under the column. On the south edge under the
# strip, all 64 of them crowded the corner where the column meets the strip.
set partition_scan [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_(in|out)\[} [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "azi_part"} {
      dict lappend partition_scan [[$iterm getInst] getName] [$bterm getName]
    }
  }
}
# Sixteen pins at four Metal3 tracks take 27 um of a channel's 40.66.
set channel_pin_margin 2
set index 0
foreach name $partitions {
  if {![dict exists $partition_scan $name]} {
    error "no scan port reaches $name"
  }
  set ports [get_ports [dict get $partition_scan $name]]
  if {$index == 0} {
    set_io_pin_constraint -pin_names $ports -region bottom:[expr {$column_x + $pin_margin}]-[expr {$strip_x - $macro_halo}]
  } else {
    lassign [lindex $channels [expr {$index - 1}]] channel_bottom channel_top
    set_io_pin_constraint -pin_names $ports -region left:[expr {$channel_bottom + $channel_pin_margin}]-[expr {$channel_top - $channel_pin_margin}]
  }
  incr index
}

# The placer keeps its pitch only among the pins that it places, so each pin
# placed by hand above holds its neighbours off by an excluded stretch.
set pin_pitch 1.92
set pin_excludes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$bpin getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$y >= $die_height - 1.0} {
      lappend pin_excludes -exclude top:[expr {$x - $pin_pitch}]-[expr {$x + $pin_pitch}]
    } elseif {$y <= 1.0} {
      lappend pin_excludes -exclude bottom:[expr {$x - $pin_pitch}]-[expr {$x + $pin_pitch}]
    }
  }
}
place_pins -hor_layers $side_layer -ver_layers $north_layer -min_distance 4 -min_distance_in_tracks {*}$pin_excludes
