# The read data leaves an SRAM 5.3 ns after the clock at the slow corner, so
# each flop that takes a data output, directly or through buffers that
# placement added, is moved with those buffers in front of that pin, one row
# into the logic, before the cells are legalized.
set block [ord::get_db_block]
set moved 0
set step [ord::microns_to_dbu [expr {$macro_halo + $row_height}]]
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set orientation [$inst getOrient]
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
    if {$flop eq ""} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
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
}
puts "sram capture: $moved flops moved to their SRAM pin edge"
