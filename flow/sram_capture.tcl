# The read data leaves an SRAM 5.3 ns after the clock at the slow corner, so
# each flop that takes a data output, directly or through buffers that
# placement added, stands in front of that pin. Where sram_capture_fixed is
# set, the floorplan places the flops in the two rows beyond the halo on the
# pin side and fixes them there, so that no later placement or legalization
# can move them. Otherwise placement moves them with their buffers one row
# into the logic before the cells are legalized, and flops already fixed by
# the floorplan are left where they stand.
set block [ord::get_db_block]
set moved 0
set fixed 0
set step [ord::microns_to_dbu [expr {$macro_halo + $row_height}]]
set fix_in_floorplan [expr {$stage eq "floorplan"}]

proc capture_rows {block pin_box orientation halo} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > [$pin_box xMin] || [$box xMax] < [$pin_box xMax]} {
      continue
    }
    if {$orientation eq "MX" || $orientation eq "R180"} {
      set gap [expr {[$box yMin] - [$pin_box yMax]}]
    } else {
      set gap [expr {[$pin_box yMin] - [$box yMax]}]
    }
    if {$gap >= $halo} {
      lappend rows [list $gap $row]
    }
  }
  return [lrange [lsort -integer -index 0 $rows] 0 1]
}

set halo [ord::microns_to_dbu $macro_halo]
set site [ord::microns_to_dbu $site_width]
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set orientation [$inst getOrient]
  set captures {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set chain {}
    set net [$iterm getNet]
    set flop ""
    while {[llength $chain] < 4} {
      set loads {}
      foreach load [$net getITerms] {
        if {![$load isOutputSignal]} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1} {
        break
      }
      set load [lindex $loads 0]
      set cell [$load getInst]
      set cell_master [[$cell getMaster] getName]
      if {[string match sg13g2_sdf* $cell_master] && [[$load getMTerm] getName] eq "D"} {
        set flop $cell
        break
      }
      if {![string match sg13g2_buf_* $cell_master]} {
        break
      }
      lappend chain $cell
      set net [[$cell findITerm X] getNet]
    }
    if {$flop eq "" || [$flop getPlacementStatus] eq "FIRM"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {$fix_in_floorplan} {
      lappend captures [list $x $flop $pin_box]
      continue
    }
    if {$orientation eq "MX" || $orientation eq "R180"} {
      set y [expr {[$pin_box yMax] + $step}]
    } else {
      set y [expr {[$pin_box yMin] - $step - [[$flop getMaster] getHeight]}]
    }
    foreach cell [concat $chain [list $flop]] {
      $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] $y
    }
    incr moved
  }

  # fixed capture rows
  # Each flop takes the nearer of the two rows where its pin's x fits, else
  # the first free sites east of it, so the flops stand in pin order.
  if {[llength $captures] == 0} {
    continue
  }
  set rows [capture_rows $block [$inst getBBox] $orientation $halo]
  if {[llength $rows] != 2} {
    error "sram capture: no two rows beyond the halo of [$inst getName]"
  }
  set row_end [dict create 0 -1 1 -1]
  foreach capture [lsort -integer -index 0 $captures] {
    lassign $capture x flop
    set width [[$flop getMaster] getWidth]
    set best ""
    foreach index {0 1} {
      set row [lindex $rows $index 1]
      set origin [[$row getBBox] xMin]
      set want [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
      set at [expr {max($want, [dict get $row_end $index])}]
      if {$best eq "" || $at - $want < [lindex $best 1]} {
        set best [list $index [expr {$at - $want}] $at [[$row getBBox] yMin] [$row getOrient]]
      }
    }
    lassign $best index shift at y row_orientation
    if {$at + $width > [[[lindex $rows $index 1] getBBox] xMax]} {
      error "sram capture: row beyond [$inst getName] is full"
    }
    $flop setOrient $row_orientation
    $flop setLocation $at $y
    $flop setPlacementStatus FIRM
    dict set row_end $index [expr {$at + $width}]
    incr fixed
  }
}
if {$fix_in_floorplan} {
  puts "sram capture: $fixed flops fixed at their SRAM pin edge"
} else {
  puts "sram capture: $moved flops moved to their SRAM pin edge"
}
