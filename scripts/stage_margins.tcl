source flow/load.tcl
source flow/settings.tcl

set margin_stage $env(MARGIN_STAGE)
set report_dir $env(MARGIN_DIR)
set near_window 0.5
file mkdir $report_dir

proc figure {name value {limit ""} {result INFO}} {
  puts [format "MARGIN level=%s stage=%s figure=%s value=%s limit=%s result=%s" \
    $::level $::margin_stage $name $value [expr {$limit eq "" ? "none" : $limit}] $result]
}

proc stop {message} {
  puts [format "MARGIN level=%s stage=%s error=\"%s\"" $::level $::margin_stage $message]
  exit 1
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    stop "missing or empty input $path"
  }
}

if {![dict exists $stage_setup_margin $margin_stage]} {
  stop "flow/settings.tcl states no setup margin for $margin_stage"
}
set margin [dict get $stage_setup_margin $margin_stage]

# timing as the stage saw it
# Placement is timed on ideal clocks, as the flow does before the tree.
need_file $env(SDC)
if {$margin_stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $env(SDC)
set_wire_rc -signal -layers $signal_layers
set_wire_rc -clock -layers [lrange $signal_layers end-1 end]
switch $margin_stage {
  place - cts {
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  route {
    need_file $env(MARGIN_SPEF)
    read_spef $env(MARGIN_SPEF)
  }
  default {
    stop "no parasitics known for $margin_stage"
  }
}

# sign-off endpoint slacks, setup and recovery
need_file $env(MARGIN_SIGNOFF_TIMING)
set handle [open $env(MARGIN_SIGNOFF_TIMING)]
set signoff_slack [dict create]
foreach line [split [read $handle] \n] {
  set fields [split $line \t]
  if {[lrange $fields 0 1] eq {slack max}} {
    dict set signoff_slack [lindex $fields 5] [lindex $fields 4]
  }
}
close $handle
if {[dict size $signoff_slack] == 0} {
  stop "no endpoint slack in $env(MARGIN_SIGNOFF_TIMING)"
}

# endpoint by endpoint
set compared 0
set missing {}
set escapes {}
set passed 0
set worst_loss ""
set worst_loss_endpoint ""
set output [open $report_dir/$margin_stage.tsv w]
dict for {endpoint final_slack} $signoff_slack {
  set objects [get_pins -quiet $endpoint]
  if {[llength $objects] == 0} {
    set objects [get_ports -quiet $endpoint]
  }
  if {[llength $objects] == 0} {
    lappend missing $endpoint
    continue
  }
  set stage_slack [get_property $objects slack_max]
  if {$stage_slack eq "INF" || abs($stage_slack) > 1e20} {
    lappend missing $endpoint
    continue
  }
  incr compared
  puts $output [join [list $endpoint [format %.4f $stage_slack] $final_slack] \t]
  if {$stage_slack < $margin} {
    continue
  }
  incr passed
  if {$final_slack < 0.0} {
    lappend escapes [list $endpoint $stage_slack $final_slack]
  }
  if {$stage_slack < $margin + $near_window} {
    set loss [expr {$stage_slack - $final_slack}]
    if {$worst_loss eq "" || $loss > $worst_loss} {
      set worst_loss $loss
      set worst_loss_endpoint $endpoint
    }
  }
}
close $output

# A kept register has the same name at every stage, so an endpoint that
# cannot be found is an input fault and not a rename.
figure endpoints_signoff [dict size $signoff_slack]
figure endpoints_not_found [llength $missing]
if {[llength $missing] > 0} {
  stop "[llength $missing] sign-off endpoints not timed at $margin_stage, first [lindex $missing 0]"
}
figure margin [format %.3f $margin]
figure endpoints_passing_margin $passed
if {$worst_loss ne ""} {
  figure worst_loss_near_margin [format %.3f $worst_loss]
  puts "MARGIN_ENDPOINT level=$level stage=$margin_stage worst_loss=$worst_loss_endpoint"
}
foreach escape $escapes {
  lassign $escape endpoint stage_slack final_slack
  puts [format "MARGIN_ESCAPE level=%s stage=%s endpoint=%s stage_slack=%.3f signoff_slack=%.3f" \
    $level $margin_stage $endpoint $stage_slack $final_slack]
}
figure escapes [llength $escapes] "0" [expr {[llength $escapes] == 0 ? "PASS" : "FAIL"}]
exit [expr {[llength $escapes] > 0}]
