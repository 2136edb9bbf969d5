source flow/load.tcl
source flow/settings.tcl

# Timing ECO on the routed database
# The stage times the routed database with the flow's extraction at both
# corners, which reads the layout as sign-off's does. Where setup slack is
# under the route stage's margin, hold slack is negative or a pin misses its
# slew or capacitance limit, it repairs on the extracted parasitics, first
# delaying the clock gates of registers that miss setup where their launch
# paths have room. It legalizes only the new and resized cells, removes the
# wiring of every net whose pins changed or moved, and routes again from the
# kept routes. A database that meets all
# three passes through unchanged.

set ::clock_tree_built 1
read_constraints
set_wire_rc -signal -layers $signal_layers
set_wire_rc -clock -layers [lrange $signal_layers end-1 end]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  if {$layer in $routing_layers} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
run_hook eco

source flow/extract.tcl
proc extracted_slack {name} {
  extract_spef $::build/eco_$name
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "eco %s: worst setup slack %.3f ns, worst hold slack %.3f ns, setup TNS %.3f ns" \
    $name $setup $hold [sta::total_negative_slack -max]]
  return [list $setup $hold]
}

set setup_target [dict get $stage_setup_margin route]
lassign [extracted_slack before] setup_before hold_before
# Pins of the SRAMs and hardened blocks whose limits no cell can meet are
# left to sign-off's list of macro pins.
proc electrical_misses {} {
  set report $::build/eco_electrical.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set misses 0
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    set path [split [lindex $line 0] /]
    set inst [[ord::get_db_block] findInst [string map {\[ \\\[ \] \\\]} [join [lrange $path 0 end-1] /]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      continue
    }
    incr misses
  }
  close $handle
  return $misses
}
set electrical_before [electrical_misses]
puts "eco before: $electrical_before pins over their slew or capacitance limit"
if {$setup_before >= $setup_target && $hold_before >= 0.0 && $electrical_before == 0} {
  puts "eco: setup meets the route margin of $setup_target ns, hold, slew and capacitance are met, nothing to repair"
  write_db $build/eco.odb
  exit
}

# placement before the repair
set block [ord::get_db_block]
array set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    set placed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

remove_fillers
global_route -start_incremental

# slew and capacitance
# A long net can pass the estimates of the earlier stages and miss its slew
# or capacitance limit once extracted, so the stage buffers it on the
# extracted wires.
if {$electrical_before > 0} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}

# useful skew behind clock gates
# Where the registers behind a clock gate miss setup and the paths that
# they launch have room, the gate's clock is delayed by a chain of tree
# buffers, one at a time, until they meet the route margin. This takes up
# skew that the tree left against such registers, which sizing can no longer
# win on a routed database. Hold repair below pads what the delay costs.
# The delay stays inside the tree's spread: a buffer that would clock the
# gate's registers later than every other register is taken out again, so
# that useful skew never widens the skew that the flat limit bounds.
proc gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "sg13g2_buf_*" $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[string match "sg13g2_*df*" $master]} {
        lappend registers [$inst getName]
      }
    }
  }
  return $registers
}
proc worst_pin_slack {registers pin_names} {
  set worst 1e30
  foreach register $registers {
    foreach name $pin_names {
      set pin [get_pins -quiet $register/$name]
      if {[llength $pin] == 0} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}
proc latest_arrival {pins} {
  set latest -1e30
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      error "eco: no clock arrival at [get_full_name $pin]"
    }
    set latest [expr {max($latest, $arrival)}]
  }
  return $latest
}
proc register_clock_pins {registers} {
  set pins {}
  foreach register $registers {
    lappend pins {*}[get_pins -quiet $register/CLK]
  }
  return $pins
}
set all_clock_pins [all_registers -clock_pins]
set skew_buffers 0
foreach gate [$block getInsts] {
  if {![string match "*lgcp*" [[$gate getMaster] getName]]} {
    continue
  }
  set registers [gated_registers $gate]
  if {[llength $registers] == 0} {
    continue
  }
  set gate_name [$gate getName]
  set location [lmap value [$gate getLocation] {ord::dbu_to_microns $value}]
  set bound ""
  for {set step 0} {$step < $useful_skew_buffers} {incr step} {
    set capture [worst_pin_slack $registers {D SCD}]
    set launch [worst_pin_slack $registers {Q}]
    if {$capture >= $setup_target || $launch < $setup_target + ($setup_target - $capture)} {
      break
    }
    set gated_pins [register_clock_pins $registers]
    if {$bound eq ""} {
      set gated [dict create]
      foreach pin $gated_pins {
        dict set gated [get_full_name $pin] 1
      }
      set other_pins {}
      foreach pin $all_clock_pins {
        if {![dict exists $gated [get_full_name $pin]]} {
          lappend other_pins $pin
        }
      }
      set bound [latest_arrival $other_pins]
    }
    set buffer [insert_buffer -buffer_cell $useful_skew_buffer -load_pins [get_pins $gate_name/CLK] -location $location \
      -buffer_name skew_buffer -net_name skew_net]
    set latest [latest_arrival $gated_pins]
    if {$latest > $bound} {
      set buffer_name [get_full_name $buffer]
      if {[$block findInst $buffer_name] eq "NULL"} {
        error "eco: inserted skew buffer $buffer_name not found"
      }
      remove_buffers $buffer_name
      puts [format "eco: %s stops at %d buffers, one more clocks its registers at %.3f ns, past the tree's latest %.3f ns" \
        $gate_name $step $latest $bound]
      break
    }
    incr skew_buffers
  }
  if {$step > 0} {
    puts [format "eco: %d buffers ahead of %s, %d registers, setup %.3f ns, launch %.3f ns, clock %.3f ns, tree's latest %.3f ns" \
      $step $gate_name [llength $registers] [worst_pin_slack $registers {D SCD}] [worst_pin_slack $registers {Q}] \
      [latest_arrival [register_clock_pins $registers]] $bound]
  }
}
puts "eco: $skew_buffers useful skew buffers"

# Hold is repaired only where it is missed: the earlier stages kept their
# margin, and repairing every endpoint under it again costs thousands of
# buffers on a routed database. Registers behind a delayed gate lose hold
# slack by the delay, so with useful skew every endpoint gets the margin.
repair_timing -setup -setup_margin $setup_target
if {$skew_buffers > 0} {
  repair_timing -hold -hold_margin $hold_margin
} elseif {[sta::worst_slack -min] < 0.0} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}

# Only new and resized cells move in legalization: the rest are locked.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists placed($name)] && [lindex $placed($name) 0] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets whose pins changed or moved lose their wiring
set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists placed($name)] && $placed($name) eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
set kept_cells 0
foreach inst [$block getInsts] {
  if {[info exists placed([$inst getName])]} {
    incr kept_cells
  }
}
set removed_cells [expr {[array size placed] - $kept_cells}]
set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco: $changed_cells new, resized or moved cells, $removed_cells removed, $rewired nets to route again"
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt

detailed_route \
  -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $max_routing_layer \
  -output_drc $build/eco_drc.rpt \
  -verbose 1

set handle [open $build/eco_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
set antenna_nets [check_antennas]
puts "eco: router markers $markers, antenna nets $antenna_nets"
if {$markers > 0 || $antenna_nets > 0} {
  write_db $build/eco_unclean.odb
  error "the ECO route left $markers markers and $antenna_nets antenna nets"
}

filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $build/eco.odb
lassign [extracted_slack after] setup_after hold_after
