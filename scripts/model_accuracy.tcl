set view $env(MODEL_VIEW)
set mode $env(MODEL_MODE)
set corner $env(MODEL_CORNER)

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    puts "MODEL view=$::view mode=$::mode corner=$::corner error=\"missing or empty input $path\""
    exit 1
  }
}

# libraries of one corner
source $env(KIT_DIR)/views.tcl
read_liberty $cell_lib($corner)
foreach macro $env(MACROS) {
  need_file $macro_lib($macro,$corner)
  read_liberty $macro_lib($macro,$corner)
}

# the top as partition models, as netlists, or as its own model
# The model is placed in a wrapper with the top's ports, taken from the
# header of the top's netlist.
if {$view eq "model"} {
  need_file $env(MODEL_TOP_LIB)
  read_liberty $env(MODEL_TOP_LIB)
  need_file $env(MODEL_TOP_NETLIST)
  set in [open $env(MODEL_TOP_NETLIST)]
  set header {}
  set ports {}
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()} $line] && [llength $ports] > 0} {
      break
    }
    if {[regexp {^\s*(input|output)\s+(\[[^]]+\]\s*)?(\w+);} $line -> direction range port]} {
      lappend ports $port
    }
    lappend header $line
  }
  close $in
  set wrapper $env(MODEL_REPORT_DIR)/wrapper.v
  set out [open $wrapper w]
  puts $out [string map {"module azi_top " "module azi_top_model "} [join $header \n]]
  puts $out " azi_top u_model ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design azi_top_model
} else {
  if {$view eq "flat"} {
    need_file $env(MODEL_PART_NETLIST)
    read_verilog $env(MODEL_PART_NETLIST)
  } else {
    need_file $env(MODEL_PART_LIB)
    read_liberty $env(MODEL_PART_LIB)
  }
  need_file $env(MODEL_TOP_NETLIST)
  read_verilog $env(MODEL_TOP_NETLIST)
  link_design azi_top
  need_file $env(MODEL_TOP_SPEF)
  read_spef $env(MODEL_TOP_SPEF)
}
set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == azi_part"] {get_full_name $cell}]]
if {$view ne "model" && [llength $partitions] != 4} {
  puts "MODEL view=$view mode=$mode corner=$corner error=\"[llength $partitions] partition instances\""
  exit 1
}
if {$view eq "flat"} {
  need_file $env(MODEL_PART_SPEF)
  foreach instance $partitions {
    read_spef -path $instance $env(MODEL_PART_SPEF)
  }
}

# constraints
# Every view takes the top's constraints of the mode with the port delays
# counted from the clock edge at the port, which is what sign-off's port-delay script gives
# before the tree is built, because the model holds no register that a
# reference pin could name. Clocks are propagated after reading.
read_sdc $env(MODEL_SDC)
set_propagated_clock [all_clocks]

# slack at every partition pin and top port
# A pin without a path, such as one that a constant holds or one without a
# connection on the other side, is written as none. So is a clock pin, which
# carries no data.
proc slack_value {object property clock} {
  set value [get_property $object $property]
  if {$clock || ![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  format %.6f $value
}
proc slack_line {handle kind object {clock 0}} {
  puts $handle [join [list $kind [get_full_name $object] [get_property $object direction] \
    [slack_value $object slack_max $clock] [slack_value $object slack_min $clock]] \t]
}
set handle [open $env(MODEL_REPORT_DIR)/slack.tsv w]
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    slack_line $handle partition $pin [expr {[get_property $pin is_clock] || [llength [get_property $pin clocks]] > 0}]
  }
}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  slack_line $handle port $port
}
close $handle
puts "MODEL view=$view mode=$mode corner=$corner partitions=[llength $partitions] setup_wns=[format %.3f [worst_slack -max]] hold_wns=[format %.3f [worst_slack -min]]"
