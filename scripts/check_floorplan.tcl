set level $env(LEVEL)
set build $env(BUILD_DIR)/$level
set def $build/place.def
if {[info exists env(CHECK_DEF)]} {
  set def $env(CHECK_DEF)
}
source flow/settings.tcl

set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL  $text"
}
proc pass {text} {
  puts "ok    $text"
}

foreach path [list $def $env(KIT_DIR)/layers_$level.tcl signoff/$level.limits.toml] {
  if {![file readable $path]} {
    puts "FAIL  missing $path"
    exit 1
  }
}
source $env(KIT_DIR)/layers_$level.tcl

source $env(KIT_DIR)/views.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach macro $env(MACROS) {
  read_lef $macro_lef($macro)
}
foreach name $env(BLOCKS) {
  read_lef $env(BUILD_DIR)/$name/views/$name.lef
}
read_def $def
set block [ord::get_db_block]
puts "check_floorplan $level on $def"

proc microns {value} {
  return [ord::dbu_to_microns $value]
}
proc box_of {object} {
  set box [$object getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# outline
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
lassign [dict get [list azi_part $partition_size azi_top $top_size] $level] planned_width planned_height
if {abs($die_width - $planned_width) > 0.01 || abs($die_height - $planned_height) > 0.01} {
  fail "outline $die_width x $die_height um, planned $planned_width x $planned_height"
} else {
  pass "outline $die_width x $die_height um"
}
if {$level eq "azi_top"} {
  set aspect [expr {$die_width / $die_height}]
  if {abs($aspect - $aspect_ratio) > $aspect_tolerance} {
    fail [format "aspect ratio %.4f:1, planned %.2f:1 within %.3f" $aspect $aspect_ratio $aspect_tolerance]
  } else {
    pass [format "aspect ratio %.4f:1, die %.0f um2" $aspect [expr {$die_width * $die_height}]]
  }
}

# macros
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Pin edges face logic: an SRAM's pins are on the bottom edge of its master,
# so R0 faces south and MX north. In front of the pin edge there must be the
# partner SRAM of a facing pair, or logic room of pin_clearance to the next
# macro's back or to the die edge.
set pin_clearance [expr {4 * $macro_halo}]
set pair_clearance [expr {2 * $macro_halo}]
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set orientation [$inst getOrient]
  if {[string match RM_* $master]} {
    set facing [dict get {R0 south MY south MX north R180 north} $orientation]
    set front($inst) $facing
  } elseif {$orientation ne "R0"} {
    fail "$master [$inst getName] is $orientation, planned R0"
  }
}
set sram_faults 0
foreach inst $macros {
  if {![info exists front($inst)]} {
    continue
  }
  lassign [box_of $inst] x0 y0 x1 y1
  set facing $front($inst)
  set gap [expr {$facing eq "north" ? $die_height - $y1 : $y0}]
  set obstacle "die edge"
  set partner 0
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box_of $other] ox0 oy0 ox1 oy1
    if {$ox1 <= $x0 || $ox0 >= $x1} {
      continue
    }
    set distance [expr {$facing eq "north" ? $oy0 - $y1 : $y0 - $oy1}]
    if {$distance >= 0 && $distance < $gap} {
      set gap $distance
      set obstacle [$other getName]
      set partner [expr {[info exists front($other)] && $front($other) ne $facing}]
    }
  }
  set needed [expr {$partner ? $pair_clearance : $pin_clearance}]
  if {$gap < $needed} {
    fail "[$inst getName] ([$inst getOrient]) faces $obstacle at [format %.1f $gap] um, needs $needed"
    incr sram_faults
  }
}
if {$sram_faults == 0} {
  pass "[llength [array names front]] SRAMs face logic or their partner"
}

# partition column
if {$level eq "azi_top"} {
  set column {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "azi_part"} {
      lappend column [box_of $inst]
    }
  }
  set column [lsort -real -index 1 $column]
  lassign $partition_size part_width part_height
  lassign $partition_origin column_x column_y
  if {[llength $column] != $partition_count} {
    fail "[llength $column] partitions placed, planned $partition_count"
  }
  set previous_top ""
  set channels {}
  foreach box $column {
    lassign $box x0 y0 x1 y1
    if {abs($x1 - $x0 - $part_width) > 0.01 || abs($y1 - $y0 - $part_height) > 0.01} {
      fail "partition at $x0 $y0 is [expr {$x1 - $x0}] x [expr {$y1 - $y0}] um, planned $part_width x $part_height"
    }
    if {abs($x0 - $column_x) > 0.01} {
      fail "partition at $x0 $y0 is off the column at x = $column_x"
    }
    if {$previous_top ne ""} {
      set channel [expr {$y0 - $previous_top}]
      lappend channels [format %.2f $channel]
      if {$channel > $channel_max || $channel <= 2 * $macro_halo} {
        fail "channel of $channel um below the partition at $x0 $y0, limit $channel_max"
      }
    }
    set previous_top $y1
  }
  set south_margin [lindex $column 0 1]
  set north_margin [expr {$die_height - $previous_top}]
  pass "partition column at x = $column_x, south margin $south_margin um, north margin [format %.2f $north_margin] um, channels $channels um"
}

# halos and keep-outs
set halo_boxes {}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  lappend halo_boxes [list [expr {$x0 - $macro_halo + 0.01}] [expr {$y0 - $macro_halo + 0.01}] \
    [expr {$x1 + $macro_halo - 0.01}] [expr {$y1 + $macro_halo - 0.01}] [$inst getName]]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
set intruders 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
    incr intruders
    continue
  }
  set box [box_of $inst]
  foreach halo $halo_boxes {
    if {[overlaps $box $halo]} {
      if {$intruders < 10} {
        fail "[$inst getName] lies in the halo of [lindex $halo 4]"
      }
      incr intruders
    }
  }
}
set row_faults 0
foreach row [$block getRows] {
  foreach halo $halo_boxes {
    if {[overlaps [box_of $row] $halo]} {
      incr row_faults
    }
  }
}
if {$row_faults > 0} {
  fail "$row_faults rows reach into a macro halo"
}
if {$intruders == 0 && $row_faults == 0} {
  pass "no cell or row within $macro_halo um of [llength $macros] macros"
}

# utilization
# Standard-cell area over the core less the macros grown by their halos. The
# union of the grown boxes is taken on the grid of their edges.
set xs [list [lindex $core_box 0] [lindex $core_box 2]]
set ys [list [lindex $core_box 1] [lindex $core_box 3]]
set clipped {}
foreach halo $halo_boxes {
  lassign $halo x0 y0 x1 y1
  set x0 [expr {max($x0, [lindex $core_box 0])}]
  set y0 [expr {max($y0, [lindex $core_box 1])}]
  set x1 [expr {min($x1, [lindex $core_box 2])}]
  set y1 [expr {min($y1, [lindex $core_box 3])}]
  if {$x1 > $x0 && $y1 > $y0} {
    lappend clipped [list $x0 $y0 $x1 $y1]
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
}
set xs [lsort -real -unique $xs]
set ys [lsort -real -unique $ys]
set blocked 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set cx [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
    set cy [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
    foreach box $clipped {
      lassign $box x0 y0 x1 y1
      if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
        set blocked [expr {$blocked + ([lindex $xs [expr {$i + 1}]] - [lindex $xs $i]) * ([lindex $ys [expr {$j + 1}]] - [lindex $ys $j])}]
        break
      }
    }
  }
}
lassign $core_box cx0 cy0 cx1 cy1
set free_area [expr {($cx1 - $cx0) * ($cy1 - $cy0) - $blocked}]
# Fill cells are free area, so a routed level counts as a placed one.
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / $free_area}]
# The placed partition holds the target within two points; the tree, repair
# and fill of later stages add cells, so a routed level is only reported.
set utilization_tolerance 2.0
set summary [format "utilization %.1f%% (%.0f um2 of cells in %.0f um2 free)" $utilization $cell_area $free_area]
if {$utilization > 100.0 || $cell_area == 0} {
  fail $summary
} elseif {$level eq "azi_part" && ![info exists env(CHECK_DEF)] && abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail "$summary; target $utilization_target% within $utilization_tolerance points at placement"
} elseif {$level eq "azi_part"} {
  pass "$summary; target $utilization_target% at the outline derived at RTL freeze"
} else {
  pass $summary
}

# pin edges
set signal_pins 0
set edge_faults 0
set pin_box [dict create]
set edge_pins [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x0 y0 x1 y1
  if {$type eq "POWER" || $type eq "GROUND"} {
    set supply_layer($layer) 1
    continue
  }
  incr signal_pins
  dict set pin_box $name [list $x0 $y0 $x1 $y1]
  if {[lsearch -exact $signal_layers $layer] < 0} {
    fail "port $name is on $layer, outside the level's signal layers"
  }
  if {$x0 <= 0.01} {
    set edge west
  } elseif {$x1 >= $die_width - 0.01} {
    set edge east
  } elseif {$y0 <= 0.01} {
    set edge south
  } elseif {$y1 >= $die_height - 0.01} {
    set edge north
  } else {
    set edge inside
  }
  set along [expr {$edge in {west east} ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
  dict lappend edge_pins "$edge $layer" [list $along $name]
  foreach {pattern wanted} $pin_edges {
    if {[string match $pattern $name]} {
      break
    }
  }
  if {$edge ne $wanted} {
    if {$edge_faults < 10} {
      fail "port $name is on the $edge edge, planned $wanted"
    }
    incr edge_faults
  }
}
if {$edge_faults == 0} {
  pass "$signal_pins signal pins on their planned edges"
}

# pin pitch
# Neighbouring pins on one edge and layer stand at least the pitch that the
# specification's pin table gives, in tracks of their layer.
set pitch_faults 0
dict for {key places} $edge_pins {
  lassign $key edge layer
  set least [expr {$pin_pitch_tracks * [microns [[[ord::get_db_tech] findLayer $layer] getPitch]]}]
  set places [lsort -real -index 0 $places]
  for {set index 1} {$index < [llength $places]} {incr index} {
    lassign [lindex $places [expr {$index - 1}]] before before_name
    lassign [lindex $places $index] after after_name
    if {$after - $before < $least - 0.005} {
      if {$pitch_faults < 10} {
        fail [format "ports %s and %s stand %.2f um apart on the %s edge, at least %.2f on %s" \
          $before_name $after_name [expr {$after - $before}] $edge $least $layer]
      }
      incr pitch_faults
    }
  }
}
if {$pitch_faults == 0} {
  pass "neighbouring pins at least $pin_pitch_tracks tracks apart on every edge and layer"
}

# pin places within their edge
proc pin_centre {name} {
  lassign [dict get $::pin_box $name] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
if {$level eq "azi_part"} {
  lassign [pin_centre core_clk] x y
  if {abs($y - $die_height / 2.0) > 0.05 * $die_height} {
    fail "core_clk at y = $y, planned at mid-height"
  } else {
    pass "core_clk at mid-height (y = [format %.2f $y] um)"
  }
} else {
  set strip_x [expr {[lindex $partition_origin 0] + [lindex $partition_size 0]}]
  set table_bottom $die_height
  foreach inst $macros {
    if {[string match RM_IHPSG13_1P_256x48* [[$inst getMaster] getName]]} {
      set table_bottom [expr {min($table_bottom, [lindex [box_of $inst] 1])}]
    }
  }
  set place_faults 0
  foreach name [dict keys $pin_box] {
    lassign [pin_centre $name] x y
    if {[string match ingest_* $name] && $x < $strip_x} {
      fail "port $name at x = $x is not over the strip"
      incr place_faults
    }
    if {([string match out_t* $name] || [string match status_* $name]) && $y > $table_bottom} {
      fail "port $name at y = $y is not below the weight table"
      incr place_faults
    }
  }
  lassign [pin_centre core_clk] x y
  if {$x > 50 && $y > 50} {
    fail "core_clk at $x $y is not at the south-west corner"
    incr place_faults
  }
  if {$place_faults == 0} {
    pass "ingest pins over the strip, output and status pins below the weight table, core_clk at the south-west corner"
  }
}

# routing layers
set handle [open signoff/$level.limits.toml]
set limits [read $handle]
close $handle
if {![regexp {(?n)^\s*top_layer\s*=\s*"([^"]+)"} $limits -> locked_top]} {
  fail "no top_layer in signoff/$level.limits.toml"
} elseif {$locked_top ne $max_routing_layer} {
  fail "the flow routes up to $max_routing_layer, the limit is $locked_top"
} else {
  pass "signal layers $min_routing_layer to $max_routing_layer, as the limit"
}
set supply_layers [lsort [array names supply_layer]]
if {[regexp {(?n)^\s*top_supply_layer\s*=\s*"([^"]+)"} $limits -> locked_supply]} {
  if {$supply_layers ne [list $locked_supply]} {
    fail "supply pins on $supply_layers, the limit is $locked_supply"
  } else {
    pass "supply pins on $locked_supply"
  }
} elseif {[llength $supply_layers] == 0} {
  fail "no supply pins"
} else {
  pass "supply pins on $supply_layers"
}

# spare cells
# Every group holds the kinds and counts of the plan, its gate and diode
# inputs on tie cells and its gate outputs open, and every logic cell has a
# group within spare_distance microns.
set group_cells [dict create]
foreach inst $cells {
  if {[regexp {^spare_(c?[0-9]+_[0-9]+)_([a-z_]+?)[0-9]+$} [$inst getName] -> group kind]} {
    dict lappend group_cells $group [list $inst $kind]
  }
}
# A functional ECO's record names the spare cells that it connected, which
# are then in use and left out of the tie and open-output rules.
set used_spares {}
if {[info exists env(CHECK_USED_SPARES)] && $env(CHECK_USED_SPARES) ne ""} {
  set handle [open $env(CHECK_USED_SPARES)]
  foreach line [split [read $handle] \n] {
    if {[lindex $line 0] in {spare diode}} {
      lappend used_spares [lindex $line 1]
    }
  }
  close $handle
  if {[llength $used_spares] == 0} {
    fail "the ECO record $env(CHECK_USED_SPARES) names no spare cell"
  }
}
set used_found 0
set group_faults 0
set group_places {}
set spare_area 0.0
dict for {tile members} $group_cells {
  set found [dict create]
  set sum_x 0.0
  set sum_y 0.0
  set gates 0
  foreach member $members {
    lassign $member inst kind
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[string match tie_* $kind]} {
      continue
    }
    dict lappend found $kind [$master getName]
    lassign [box_of $inst] x0 y0 x1 y1
    set sum_x [expr {$sum_x + ($x0 + $x1) / 2.0}]
    set sum_y [expr {$sum_y + ($y0 + $y1) / 2.0}]
    incr gates
    if {[$inst getName] in $used_spares} {
      incr used_found
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$kind ne "flop" && $net ne "NULL" && [llength [$net getITerms]] > 1} {
          fail "spare [$inst getName] drives [$net getName]"
          incr group_faults
        }
        continue
      }
      if {$kind eq "flop" && $pin in {CLK SCE SCD}} {
        continue
      }
      set tied 0
      if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        fail "spare [$inst getName] pin $pin is not on a tie cell"
        incr group_faults
      }
    }
  }
  foreach {kind master count} $spare_group {
    set masters [expr {[dict exists $found $kind] ? [dict get $found $kind] : {}}]
    if {[llength $masters] != $count || [lsort -unique $masters] ne [list $master]} {
      fail "spare group $tile holds $kind as {$masters}, planned $count of $master"
      incr group_faults
    }
  }
  if {$gates > 0} {
    lappend group_places [list [expr {$sum_x / $gates}] [expr {$sum_y / $gates}]]
  }
}

set spare_distance $spare_pitch
set worst_distance 0.0
set worst_cell ""
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match sg13g2_tie* [$master getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [box_of $inst] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set nearest 1e30
  foreach place $group_places {
    lassign $place group_x group_y
    set distance [expr {hypot($x - $group_x, $y - $group_y)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst_distance} {
    set worst_distance $nearest
    set worst_cell [$inst getName]
  }
}
set summary [format "%d spare groups, %.0f um2; every logic cell within %.0f um of one (worst %.0f um at %s)" \
  [llength $group_places] $spare_area $spare_distance $worst_distance $worst_cell]
if {[llength $group_places] == 0} {
  fail "no spare group"
} elseif {$worst_distance > $spare_distance} {
  fail [string map {"every logic cell within" "a logic cell beyond"} $summary]
} elseif {$group_faults == 0} {
  pass $summary
}
if {$used_found != [llength $used_spares]} {
  fail "the ECO record names [llength $used_spares] spare cells, of which $used_found stand in the groups"
} elseif {[llength $used_spares] > 0} {
  pass "$used_found spare cells in use, as the ECO record names"
}

# scan
proc clock_port {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  if {$port eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input {CLK A} {
          set source [[$iterm getInst] findITerm $input]
          if {$source ne "NULL" && [$source getNet] ne "NULL"} {
            set port [clock_port [$source getNet]]
            break
          }
        }
      }
    }
  }
  set clock_of_net($net) $port
  return $port
}

# The scan path from a net runs through the buffers, inverters and hold delay
# cells that repair added, to one scan data pin or to the chain's scan output.
proc scan_successor {net out_net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 32 && [llength $frontier] > 0} {incr depth} {
    set following {}
    foreach current $frontier {
      if {[$current getName] eq $out_net} {
        return [list out ""]
      }
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD" && [string match sg13g2_sdf* $master]} {
          return [list flop $inst]
        }
        if {[regexp {^sg13g2_(buf|inv|dlygate[0-9a-z]*)_} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend following [$output getNet]
            }
          }
        }
      }
    }
    set frontier $following
  }
  return [list none ""]
}

set scan_flops 0
set plain_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  fail "$plain_flops flops without scan"
}

set on_chains 0
set lengths {}
set chain_faults 0
foreach {clock first count} $scan_chains {
  for {set index $first} {$index < $first + $count} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      fail "chain $index has no scan ports"
      incr chain_faults
      continue
    }
    set net [$scan_in getNet]
    set out_net [[$scan_out getNet] getName]
    set length 0
    set clocks {}
    set ended 0
    while {$net ne "NULL" && $length <= $scan_chain_max + 1} {
      lassign [scan_successor $net $out_net] kind next
      if {$kind eq "out"} {
        set ended 1
        break
      } elseif {$kind ne "flop"} {
        break
      }
      incr length
      lappend clocks [clock_port [[$next findITerm CLK] getNet]]
      set net [[$next findITerm Q] getNet]
    }
    set clocks [lsort -unique $clocks]
    if {!$ended} {
      fail "chain $index does not reach scan_out\[$index\] (traced $length flops)"
      incr chain_faults
    } elseif {$length > $scan_chain_max} {
      fail "chain $index holds $length flops, at most $scan_chain_max"
      incr chain_faults
    } elseif {$clocks ne [list $clock]} {
      fail "chain $index mixes or misses its clock $clock: $clocks"
      incr chain_faults
    }
    incr on_chains $length
    lappend lengths $length
  }
}
if {$on_chains != $scan_flops} {
  fail "$on_chains flops on chains of $scan_flops scan flops"
} elseif {$chain_faults == 0 && $plain_flops == 0} {
  pass "[llength $lengths] chains hold all $scan_flops flops, lengths [lsort -integer -unique $lengths]"
}

if {$failures > 0} {
  puts "check_floorplan $level: $failures failed"
  exit 1
}
puts "check_floorplan $level: passed"
