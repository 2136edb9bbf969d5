source flow/load.tcl
source flow/settings.tcl

# Functional ECO on a frozen routed database
# The plan lists spare gates to connect, with each input on a net of the
# frozen netlist or of the plan, and the register pins that take the plan's
# outputs. Spare cells are connected where they stand, nothing is placed,
# moved or resized, fill stays, and only the nets whose pins changed are
# routed again.

set stage_start [clock seconds]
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

source flow/extract.tcl
proc extracted_slack {name} {
  extract_spef $::build/functional_eco_$name
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "functional eco %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $name $setup $hold]
  return [list $setup $hold]
}
lassign [extracted_slack before] setup_before hold_before

set block [ord::get_db_block]
set report [open $build/functional_eco.txt w]
puts $report "start [file tail $env(ECO_START)]"

# the plan
set gates {}
set targets {}
set handle [open $env(ECO_PLAN)]
foreach line [split [read $handle] \n] {
  if {[llength $line] == 0} {
    continue
  }
  switch [lindex $line 0] {
    gate {
      lappend gates [lrange $line 1 end]
    }
    target {
      lappend targets [lrange $line 1 end]
    }
    default {
      error "cannot read the plan line: $line"
    }
  }
}
close $handle
if {[llength $gates] == 0 || [llength $targets] == 0} {
  error "the plan in $env(ECO_PLAN) has no gate or no target"
}

proc instance_pin {reference} {
  lassign [split $reference :] kind name pin
  if {$kind ne "pin"} {
    error "the plan names $reference, and only instance pins are connected"
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "the routed database has no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  return $iterm
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# free spare cells
# A spare gate or diode is free while no output drives a net and every
# signal input is still on its group's tie net.
set spare_masters {}
foreach {kind master count} $spare_group {
  lappend spare_masters $master
}
set free [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match spare_* [$inst getName]] || $master ni $spare_masters} {
    continue
  }
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] ? $net ne "NULL" : $net eq "NULL" || ![string match spare_* [$net getName]]} {
      set open 0
    }
  }
  if {$open} {
    dict lappend free $master $inst
  }
}

# places the plan is drawn to: its leaves and targets
set points {}
foreach gate $gates {
  foreach connection [lrange $gate 2 end] {
    lassign [split $connection =] pin source
    if {[string match leaf:* $source]} {
      lappend points [iterm_point [instance_pin [string range $source 5 end]]]
    }
  }
}
foreach target $targets {
  lappend points [iterm_point [instance_pin [lindex $target 0]]]
}
set centre_x 0
set centre_y 0
foreach point $points {
  set centre_x [expr {$centre_x + [lindex $point 0]}]
  set centre_y [expr {$centre_y + [lindex $point 1]}]
}
set centre_x [expr {$centre_x / [llength $points]}]
set centre_y [expr {$centre_y / [llength $points]}]

# nets of the plan
set prefix $env(ECO_PREFIX)
proc plan_net {name} {
  global prefix
  set block [ord::get_db_block]
  set net [$block findNet $prefix$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $prefix$name]
    $net setSigType SIGNAL
  }
  return $net
}


set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set touched [$net getName] $net
  }
}

proc take_spare {master x y} {
  global free
  if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
    error "no free spare $master is left"
  }
  set best ""
  set best_distance 1e30
  foreach inst [dict get $free $master] {
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
  return $best
}

# Each input leaves its tie net for its source. The spare and its tie net
# are dont_touch, which is lifted for the edit and set again.
proc rewire {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  touch $net
}

global_route -start_incremental

# spare gates
# Each gate takes the free spare of its master nearest its own leaves and
# targets, or the plan's centre where it has none.
foreach gate $gates {
  set connections [lassign $gate master name]
  set x 0
  set y 0
  set count 0
  foreach connection $connections {
    lassign [split $connection =] pin source
    set reference [string range $source 5 end]
    if {[string match leaf:* $source]} {
      lassign [iterm_point [instance_pin $reference]] point_x point_y
    } elseif {[lsearch -exact -index 1 $targets $source] >= 0} {
      set target [lsearch -exact -inline -index 1 $targets $source]
      lassign [iterm_point [instance_pin [lindex $target 0]]] point_x point_y
    } else {
      continue
    }
    set x [expr {$x + $point_x}]
    set y [expr {$y + $point_y}]
    incr count
  }
  if {$count == 0} {
    set x $centre_x
    set y $centre_y
  } else {
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
  }
  set spare [take_spare $master $x $y]
  $spare setDoNotTouch 0
  foreach connection $connections {
    lassign [split $connection =] pin source
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$master has no pin $pin"
    }
    if {[string match leaf:* $source]} {
      set net [[instance_pin [string range $source 5 end]] getNet]
      if {$net eq "NULL"} {
        error "the leaf $source has no net"
      }
    } else {
      set net [plan_net [string range $source 4 end]]
    }
    rewire $iterm $net
  }
  $spare setDoNotTouch 1
  lassign [$spare getLocation] spare_x spare_y
  puts $report [format "spare %s %s %.2f %.2f plan %s" [$spare getName] $master \
    [ord::dbu_to_microns $spare_x] [ord::dbu_to_microns $spare_y] $name]
}

# registers that take the plan's outputs
foreach target $targets {
  lassign $target reference source
  set iterm [instance_pin $reference]
  set old [$iterm getNet]
  touch $old
  $iterm disconnect
  set net [plan_net [string range $source 4 end]]
  $iterm connect $net
  touch $net
  puts $report "target $reference [$net getName] was [expr {$old eq "NULL" ? "open" : [$old getName]}]"
}

# routing of the touched nets
proc route_touched {round} {
  global touched build route_bottom_layer max_routing_layer report
  set rewired 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rewired
    }
  }
  puts "functional eco round $round: [dict size $touched] nets, $rewired with wires removed"
  global_route -end_incremental -congestion_report_file $build/functional_eco_congestion.rpt
  detailed_route \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $max_routing_layer \
    -bridge_antennas \
    -output_drc $build/functional_eco_drc.rpt \
    -verbose 1
  set handle [open $build/functional_eco_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $markers
}
set markers [route_touched 1]

# Antenna violations left on the touched nets take a spare diode each, the
# free one nearest the net's farthest sink.
set round 1
while {1} {
  set violating {}
  dict for {name net} $touched {
    if {[check_antennas -net $name] > 0} {
      lappend violating $net
    }
  }
  if {[llength $violating] == 0 || $round == 3} {
    break
  }
  incr round
  global_route -start_incremental
  foreach net $violating {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "the antenna net [$net getName] has no driver"
    }
    lassign [iterm_point $driver] driver_x driver_y
    set far ""
    set far_distance -1
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      lassign [iterm_point $iterm] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $far_distance} {
        set far_distance $distance
        set far [list $x $y]
      }
    }
    set diode [take_spare sg13g2_antennanp {*}$far]
    $diode setDoNotTouch 0
    foreach iterm [$diode getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        rewire $iterm $net
      }
    }
    $diode setDoNotTouch 1
    lassign [$diode getLocation] diode_x diode_y
    puts $report [format "diode %s %.2f %.2f net %s" [$diode getName] \
      [ord::dbu_to_microns $diode_x] [ord::dbu_to_microns $diode_y] [$net getName]]
  }
  set markers [route_touched $round]
}
set antenna_nets [check_antennas]
puts "functional eco: router markers $markers, antenna nets $antenna_nets"
if {$markers > 0 || $antenna_nets > 0} {
  write_db $build/functional_eco_unclean.odb
  error "the functional ECO's route left $markers markers and $antenna_nets antenna nets"
}

check_placement -verbose
write_db $build/eco.odb
lassign [extracted_slack after] setup_after hold_after

dict for {name net} $touched {
  puts $report "net $name"
}
puts $report [format "slack before %.3f %.3f" $setup_before $hold_before]
puts $report [format "slack after %.3f %.3f" $setup_after $hold_after]
puts $report "seconds [expr {[clock seconds] - $stage_start}]"
close $report
puts "functional eco: [llength $gates] spare gates, [dict size $touched] nets routed again"
if {$setup_after < 0.0 || $hold_after < 0.0} {
  error "the functional ECO misses timing, setup $setup_after ns and hold $hold_after ns"
}
