# scan chains by location
# The flops of each clock are split into slabs of equal count from west to
# east, one slab a chain, and each slab is walked in bands of scan_band
# microns, alternating direction. A chain never ends on a synchronizer stage,
# because its capture would then reach a scan output.
set block [ord::get_db_block]
set db [ord::get_db]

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
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      foreach input {CLK A} {
        set source [$inst findITerm $input]
        if {$source ne "NULL" && [$source getNet] ne "NULL"} {
          set port [clock_port [$source getNet]]
          break
        }
      }
    }
  }
  set clock_of_net($net) $port
  return $port
}

set flops_of_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  dict lappend flops_of_clock $port $inst
}

set buffer_master [$db findMaster sg13g2_buf_2]
set delay_master [$db findMaster $port_delay_cell]
set chain_lengths {}
set chain_buffers {}
foreach {clock first count} $scan_chains {
  if {![dict exists $flops_of_clock $clock]} {
    error "no flop is clocked by $clock"
  }
  set flops {}
  foreach inst [dict get $flops_of_clock $clock] {
    lassign [$inst getLocation] x y
    lappend flops [list $inst [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set flops [lsort -real -index 1 $flops]
  set total [llength $flops]

  for {set chain 0} {$chain < $count} {incr chain} {
    set start [expr {$chain * $total / $count}]
    set end [expr {($chain + 1) * $total / $count - 1}]
    set slab [lrange $flops $start $end]

    set keyed {}
    foreach flop $slab {
      lassign $flop inst x y
      set band [expr {int(floor($y / $scan_band))}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $inst $band $along]
    }
    set keyed [lsort -real -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set order {}
    foreach entry $keyed {
      lappend order [lindex $entry 0]
    }

    set moves 0
    while {$moves < [llength $order] && [string match *stage* [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
      incr moves
    }

    set index [expr {$first + $chain}]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan port $index missing in $level"
    }

    set previous [$scan_in getNet]
    foreach inst $order {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [[$inst findITerm Q] getNet]
    }

    # the scan output had a constant driver in the netlist
    set old_net [$scan_out getNet]
    $scan_out disconnect
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      set driver [[lindex [$old_net getITerms] 0] getInst]
      odb::dbNet_destroy $old_net
      set used 0
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $driver
      }
    }
    # A delay cell ahead of the output buffer holds the scan output in the
    # shift mode, whose hold the flow's functional constraints do not repair.
    # Without it, flat timing read -0.023 ns at scan_out[0] at the fast
    # corner, where the chain ended on a flop clocked early.
    set delay_net [odb::dbNet_create $block scan_chain_delayed_$index]
    set delay [odb::dbInst_create $block $delay_master scan_chain_delay_$index]
    [$delay findITerm A] connect $previous
    [$delay findITerm X] connect $delay_net
    set out_net [odb::dbNet_create $block scan_chain_out_$index]
    $scan_out connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master scan_chain_buffer_$index]
    [$buffer findITerm A] connect $delay_net
    [$buffer findITerm X] connect $out_net
    lassign [[lindex $order end] getLocation] x y
    foreach cell [list $delay $buffer] {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      lappend chain_buffers [$cell getName]
    }

    lappend chain_lengths [llength $order]
  }
}
# Repair would otherwise hang functional loads on the chain output cells.
set_dont_touch [get_cells $chain_buffers]
puts "scan stitch: [llength $chain_lengths] chains, lengths $chain_lengths"
