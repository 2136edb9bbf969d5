set out_dir [lindex $argv 0]
set kit $env(PDK_ROOT)/ihp-sg13g2
set tech_lef $kit/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set tracks_file $kit/libs.tech/librelane/sg13g2_stdcell/tracks.info
set kit_config $kit/libs.tech/librelane/config.tcl

foreach path [list $tech_lef $tracks_file $kit_config] {
  if {![file readable $path]} {
    puts stderr "kit file missing: $path"
    exit 1
  }
}

# highest routing layer of each level
set level_top {azi_part Metal5 azi_top TopMetal2}

# routing and cut layers of the technology LEF, bottom up
set routing {}
set cuts {}
set layer ""
set handle [open $tech_lef]
while {[gets $handle line] >= 0} {
  set line [regsub {#.*} $line ""]
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
    set kind($layer) ""
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} {
    set kind($layer) $type
    if {$type eq "ROUTING"} {
      lappend routing $layer
    } elseif {$type eq "CUT"} {
      lappend cuts $layer
    }
  } elseif {$layer ne "" && [regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
    set layer_direction($layer) $direction
  } elseif {$layer ne "" && [regexp {^\s*WIDTH\s+([0-9.]+)\s*;} $line -> width]} {
    set layer_width($layer) $width
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)} $line -> value]} {
    set sheet($layer) $value
  } elseif {$layer ne "" && [regexp {^\s*CAPACITANCE\s+CPERSQDIST\s+([0-9.eE+-]+)} $line -> value]} {
    set area_cap($layer) $value
  } elseif {$layer ne "" && [regexp {^\s*EDGECAPACITANCE\s+([0-9.eE+-]+)} $line -> value]} {
    set edge_cap($layer) $value
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
    set cut_resistance($layer) $value
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $handle
if {[llength $routing] < 2} {
  puts stderr "no routing layers read from $tech_lef"
  exit 1
}

# tracks of the kit: layer, direction, offset, pitch
set handle [open $tracks_file]
foreach line [split [read $handle] \n] {
  if {[llength $line] == 4} {
    lassign $line name axis offset pitch
    set track($name,$axis) [list $offset $pitch]
  }
}
close $handle

# fitted RC of the kit's own flow set-up, per um, for Metal1 to Metal5
set handle [open $kit_config]
set text [read $handle]
close $handle
foreach {- name quantity value} [regexp -all -inline {(?n)^dict set ::env\(LAYERS_RC\) "\*" (\S+) (res|cap) (\S+)} $text] {
  set fitted($name,$quantity) $value
}
foreach {- name value} [regexp -all -inline {(?n)^dict set ::env\(VIAS_R\) "\*" (\S+) res (\S+)} $text] {
  set via_fitted($name) $value
}

file mkdir $out_dir

# layer RC table
# The kit fits Metal1 to Metal5 from extraction. TopMetal1 and TopMetal2 have
# no fit, so they take the LEF's sheet resistance and plate and edge
# capacitance at minimum width, in kohm and pF per um like the fit.
set handle [open $out_dir/layer_rc.tcl w]
foreach name $routing {
  if {[info exists fitted($name,res)] && [info exists fitted($name,cap)]} {
    set resistance $fitted($name,res)
    set capacitance $fitted($name,cap)
  } elseif {[info exists sheet($name)] && [info exists layer_width($name)]} {
    set resistance [format %.6e [expr {$sheet($name) / $layer_width($name) / 1000.0}]]
    set capacitance [format %.6e [expr {$area_cap($name) * $layer_width($name) + 2.0 * $edge_cap($name)}]]
  } else {
    puts stderr "no RC for $name"
    exit 1
  }
  puts $handle "set_layer_rc -layer $name -resistance $resistance -capacitance $capacitance"
}
foreach name $cuts {
  if {[info exists via_fitted($name)]} {
    puts $handle "set_layer_rc -via $name -resistance $via_fitted($name)"
  } elseif {[info exists cut_resistance($name)] && $name ne "Cont"} {
    puts $handle "set_layer_rc -via $name -resistance [expr {$cut_resistance($name) / 1000.0}]"
  }
}
close $handle

# cut resistances for extraction
# Sign-off extracts with each cut's resistance from the technology LEF (20 ohm
# a cut from Via1 to Via4), where the fit above gives 2 ohm. With the fitted
# values the flow's extraction of the routed partition read a tenth of the
# resistance of a short net and a fifth of the total, and the top's setup at
# sign-off came out 0.225 ns below the flow's (run 32). Stages that extract
# read this file first; the estimates keep the fit.
set handle [open $out_dir/extraction_rc.tcl w]
foreach name $cuts {
  if {![info exists cut_resistance($name)]} {
    puts stderr "no resistance for cut layer $name in $tech_lef"
    exit 1
  }
  puts $handle "set_layer_rc -via $name -resistance [expr {$cut_resistance($name) / 1000.0}]"
}
close $handle

# layer set and tracks of each level
foreach {level highest} $level_top {
  set last [lsearch -exact $routing $highest]
  if {$last < 0} {
    puts stderr "layer $highest is not in the kit"
    exit 1
  }
  set layers [lrange $routing 0 $last]
  set handle [open $out_dir/layers_$level.tcl w]
  puts $handle "set routing_layers {$layers}"
  puts $handle "set signal_layers {[lrange $layers 1 end]}"
  puts $handle "set min_routing_layer [lindex $layers 1]"
  puts $handle "set max_routing_layer $highest"
  close $handle

  set handle [open $out_dir/tracks_$level.tcl w]
  foreach name $layers {
    if {![info exists track($name,X)] || ![info exists track($name,Y)]} {
      puts stderr "no tracks for $name in $tracks_file"
      exit 1
    }
    lassign $track($name,X) x_offset x_pitch
    lassign $track($name,Y) y_offset y_pitch
    puts $handle "make_tracks $name -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch"
  }
  close $handle
}

puts "kit layers: [llength $routing] routing, [llength $cuts] cut"
