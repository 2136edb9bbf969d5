# spare cells
# The core is cut into tiles of spare_pitch microns, and every tile with free
# rows gets one group at its free point nearest the tile's centre. Channels
# between two SRAMs get spare_channel_groups groups along their centre line
# besides. Gate and diode inputs are tied through tie cells and outputs stay
# open. The flop takes the root clock net that most flops of its tile use, so
# that it joins that clock's tree and scan chains. Tie cells, gates and
# diodes are dont_touch; the flop is not, since the tree builder stops on one.
set block [ord::get_db_block]
set db [ord::get_db]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc grown_box {inst margin} {
  set box [$inst getBBox]
  return [list [expr {[microns [$box xMin]] - $margin}] [expr {[microns [$box yMin]] - $margin}] \
    [expr {[microns [$box xMax]] + $margin}] [expr {[microns [$box yMax]] + $margin}]]
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set rows [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]

# keep-outs
# No tile group stands over a macro's halo or in a placement blockage beside
# an SRAM, where the capture flops are placed at the SRAM pins.
set srams {}
set kept_out {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend kept_out [grown_box $inst $macro_halo]
  }
  if {[$master getName] in $env(MACROS)} {
    lappend srams $inst
  }
}

# A channel between two SRAMs is a blockage whose lower edge is an SRAM's top
# and whose upper edge is another SRAM's bottom.
set sram_channels {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x0 y0 x1 y1
  set below 0
  set above 0
  set beside 0
  foreach sram $srams {
    lassign [grown_box $sram 0.0] sx0 sy0 sx1 sy1
    if {$sx0 < $x1 && $sx1 > $x0} {
      if {abs($sy1 - $y0) < 0.01} {
        set below 1
      }
      if {abs($sy0 - $y1) < 0.01} {
        set above 1
      }
    }
    if {$sx0 - $macro_halo < $x1 && $sx1 + $macro_halo > $x0 && $sy0 - $macro_halo < $y1 && $sy1 + $macro_halo > $y0} {
      set beside 1
    }
  }
  if {$beside} {
    lappend kept_out [list $x0 $y0 $x1 $y1]
  }
  if {$below && $above} {
    lappend sram_channels [list $x0 $y0 $x1 $y1]
  }
}

# group sites
# A tile's site is its free point nearest the centre, on a grid of
# spare_grid microns.
set sites {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set tile_x0 [expr {$core_x0 + $column * $spare_pitch}]
    set tile_y0 [expr {$core_y0 + $row * $spare_pitch}]
    set centre_x [expr {$tile_x0 + $spare_pitch / 2.0}]
    set centre_y [expr {$tile_y0 + $spare_pitch / 2.0}]
    set best ""
    set best_distance 1e30
    for {set x [expr {$tile_x0 + $spare_grid / 2.0}]} {$x < $tile_x0 + $spare_pitch && $x < $core_x1 - $spare_group_width} {set x [expr {$x + $spare_grid}]} {
      for {set y [expr {$tile_y0 + $spare_grid / 2.0}]} {$y < $tile_y0 + $spare_pitch && $y < $core_y1 - 4 * $row_height} {set y [expr {$y + $spare_grid}]} {
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$distance < $best_distance && ![inside $x $y $kept_out] && ![inside [expr {$x + $spare_group_width}] $y $kept_out]} {
          set best_distance $distance
          set best [list $x $y]
        }
      }
    }
    if {$best ne ""} {
      lappend sites [concat [list spare_${column}_$row] $best]
    }
  }
}
set index 0
foreach channel $sram_channels {
  lassign $channel x0 y0 x1 y1
  set width [expr {($x1 - $x0) / $spare_channel_groups}]
  for {set part 0} {$part < $spare_channel_groups} {incr part} {
    set x [expr {$x0 + ($part + 0.5) * $width - $spare_group_width / 2.0}]
    set y [expr {($y0 + $y1) / 2.0 - $row_height}]
    lappend sites [list spare_c${index}_$part $x $y]
  }
  incr index
}

# root clock net of each flop, and the clocks of each tile's flops
set clock_roots [dict create]
foreach {clock first count} $scan_chains {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on clock port $clock in $level"
  }
  dict set clock_roots $clock [$bterm getNet]
}

proc root_clock {net} {
  global clock_root_of
  if {[info exists clock_root_of($net)]} {
    return $clock_root_of($net)
  }
  set clock_root_of($net) ""
  foreach bterm [$net getBTerms] {
    set clock_root_of($net) [$bterm getName]
    return $clock_root_of($net)
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach input {CLK A} {
      set source [[$iterm getInst] findITerm $input]
      if {$source ne "NULL" && [$source getNet] ne "NULL"} {
        set clock_root_of($net) [root_clock [$source getNet]]
        return $clock_root_of($net)
      }
    }
  }
  return ""
}

proc tile_of {x y} {
  global core_x0 core_y0 columns rows spare_pitch
  set column [expr {min($columns - 1, max(0, int(($x - $core_x0) / $spare_pitch)))}]
  set row [expr {min($rows - 1, max(0, int(($y - $core_y0) / $spare_pitch)))}]
  return "$column $row"
}

set tile_clocks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock_pin [$inst findITerm CLK]
  if {![string match sg13g2_sdf* [$master getName]] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set clock [root_clock [$clock_pin getNet]]
  if {[dict exists $clock_roots $clock]} {
    set box [$inst getBBox]
    dict lappend tile_clocks [tile_of [microns [$box xMin]] [microns [$box yMin]]] $clock
  }
}

# a tie net with room for one more load, made as needed
proc tie_pin {kind} {
  upvar #0 tie_state tie_state group_name group_name spare_cells spare_cells spare_nets spare_nets
  set block [ord::get_db_block]
  set master [expr {$kind eq "low" ? $::spare_tie_low : $::spare_tie_high}]
  set output [expr {$kind eq "low" ? "L_LO" : "L_HI"}]
  if {![dict exists $tie_state $kind] || [dict get $tie_state $kind loads] >= $::spare_tie_fanout} {
    set index [expr {[dict exists $tie_state $kind] ? [dict get $tie_state $kind index] + 1 : 0}]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${group_name}_tie_${kind}$index]
    set net [odb::dbNet_create $block ${group_name}_${kind}$index]
    [$cell findITerm $output] connect $net
    lappend spare_cells $cell
    lappend spare_nets $net
    dict set tie_state $kind [dict create index $index loads 0 net $net]
  }
  dict set tie_state $kind loads [expr {[dict get $tie_state $kind loads] + 1}]
  return [dict get $tie_state $kind net]
}

# groups
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net in $level"
}
set first_clock [lindex $scan_chains 0]
set spare_cells {}
set spare_flops {}
set spare_nets {}
foreach site $sites {
  lassign $site group_name group_x group_y

  set clock $first_clock
  set tile [tile_of $group_x $group_y]
  if {[dict exists $tile_clocks $tile]} {
    set votes [dict create]
    foreach name [dict get $tile_clocks $tile] {
      dict incr votes $name
    }
    set clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  }

  set first_cell [llength $spare_cells]
  set first_flop [llength $spare_flops]
  set tie_state [dict create]
  foreach {kind master count} $spare_group {
    for {set index 0} {$index < $count} {incr index} {
      set cell [odb::dbInst_create $block [$db findMaster $master] ${group_name}_$kind$index]
      if {$cell eq "NULL"} {
        error "spare cell ${group_name}_$kind$index of $master not created"
      }

      # The flop's scan input holds its own output until the chains are stitched.
      if {$kind eq "flop"} {
        set output [odb::dbNet_create $block ${group_name}_$kind${index}_q]
        [$cell findITerm Q] connect $output
        [$cell findITerm SCD] connect $output
        [$cell findITerm CLK] connect [dict get $clock_roots $clock]
        [$cell findITerm SCE] connect $scan_enable
        [$cell findITerm RESET_B] connect [tie_pin high]
        [$cell findITerm D] connect [tie_pin low]
        lappend spare_flops $cell
        continue
      }
      foreach iterm [$cell getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && ![$iterm isOutputSignal]} {
          $iterm connect [tie_pin low]
        }
      }
      lappend spare_cells $cell
    }
  }

  # The group's cells, ties too, stand side by side in rows of
  # spare_group_width, so that legalization moves them little.
  set offset_x 0.0
  set offset_y 0.0
  foreach cell [concat [lrange $spare_cells $first_cell end] [lrange $spare_flops $first_flop end]] {
    set width [microns [[$cell getMaster] getWidth]]
    if {$offset_x + $width > $spare_group_width} {
      set offset_x 0.0
      set offset_y [expr {$offset_y + $row_height}]
    }
    $cell setLocation [ord::microns_to_dbu [expr {$group_x + $offset_x}]] [ord::microns_to_dbu [expr {$group_y + $offset_y}]]
    $cell setPlacementStatus PLACED
    set offset_x [expr {$offset_x + $width}]
  }
}

set spare_names {}
foreach cell $spare_cells {
  lappend spare_names [$cell getName]
}
set_dont_touch [get_cells $spare_names]
set net_names {}
foreach net $spare_nets {
  lappend net_names [$net getName]
}
set_dont_touch [get_nets $net_names]
set spare_area 0.0
foreach cell [concat $spare_cells $spare_flops] {
  set master [$cell getMaster]
  set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "spare cells: %d groups, %d in channels between SRAMs, %d cells, %d flops, %.0f um2" \
  [llength $sites] [expr {[llength $sram_channels] * $spare_channel_groups}] \
  [expr {[llength $spare_cells] + [llength $spare_flops]}] [llength $spare_flops] $spare_area]
