# negative slack stops the flow unless the open items list it
# Each mode is judged on its own scenes, so that a shift-mode miss at the
# fast corner is named as such.
set gate_failed 0
foreach mode $modes {
  set setup_worst Inf
  set hold_worst Inf
  foreach view_corner $corners {
    set scene [scene_name $mode $view_corner]
    set setup_worst [expr {min($setup_worst, [sta::worst_slack -max -scene $scene])}]
    set hold_worst [expr {min($hold_worst, [sta::worst_slack -min -scene $scene])}]
  }
  puts [format "slack gate %s %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $level $mode $setup_worst $hold_worst]
  if {$setup_worst < 0.0 || $hold_worst < 0.0} {
    set gate_failed 1
  }
}
if {$gate_failed} {
  set listed 0
  set handle [open signoff/pending]
  foreach line [split [read $handle] \n] {
    set key [lindex $line 0]
    if {[string match "*:slack*" $key] && [string match [lindex [split $key :] 0] $level]} {
      set listed 1
    }
  }
  close $handle
  if {!$listed} {
    error "negative slack on $level that signoff/pending does not list"
  }
  puts "negative slack on $level is listed in signoff/pending"
}
