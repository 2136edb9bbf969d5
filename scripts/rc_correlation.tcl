source flow/load.tcl

set phase $env(CORR_PHASE)
set report_dir $env(CORR_DIR)
set path_table $report_dir/paths.tsv
set path_count 500
set delay_limit 5.0
set wns_limit 0.2
file mkdir $report_dir

proc figure {name value {limit ""} {result INFO}} {
  puts [format "CORR level=%s figure=%s value=%s limit=%s result=%s" \
    $::level $name $value [expr {$limit eq "" ? "none" : $limit}] $result]
}

proc stop {message} {
  puts [format "CORR level=%s error=\"%s\"" $::level $message]
  exit 1
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    stop "missing or empty input $path"
  }
}

# data path delay from the launch clock pin
# The path points start at the launching output, so the clock arrival at
# the instance's clock pin is looked up to keep the clock-to-output arc in.
proc launch_arrival {path} {
  set start [get_property $path startpoint]
  set first [lindex [get_property $path points] 0]
  if {[get_property $start is_port]} {
    return [get_property $first arrival]
  }
  set cell [get_cells -of_objects $start]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return [get_property $pin arrival_max_rise]
    }
  }
  stop "no clock pin on the instance of [get_full_name $start]"
}

proc path_delay {path} {
  expr {[$path data_arrival_time] * 1e9 - [launch_arrival $path]}
}

proc setup_path {path} {
  expr {[$path check_role] in {setup {output setup}}}
}

set ::clock_tree_built 1
need_file $env(SDC)
read_sdc $env(SDC)

if {$phase eq "estimate"} {
  set_wire_rc -signal -layers $signal_layers
  set_wire_rc -clock -layers [lrange $signal_layers end-1 end]
  estimate_parasitics -global_routing

  # worst setup paths, one per endpoint
  set candidates [find_timing_paths -path_delay max -group_path_count [expr {4 * $path_count}] -sort_by_slack]
  set paths {}
  foreach path $candidates {
    if {[setup_path $path]} {
      lappend paths $path
    }
  }
  if {[llength $paths] < $path_count} {
    stop "only [llength $paths] setup paths, expected $path_count"
  }
  set paths [lrange $paths 0 [expr {$path_count - 1}]]

  set handle [open $path_table w]
  foreach path $paths {
    puts $handle [join [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [format %.4f [expr {[get_property $path slack]}]] [format %.4f [path_delay $path]]] \t]
  }
  close $handle
  figure estimate_paths [llength $paths]
  figure estimate_wns [format %.3f [get_property [lindex $paths 0] slack]]
  exit 0
}

if {$phase ne "signoff"} {
  stop "unknown phase $phase"
}

# sign-off parasitics on the routed database
need_file $env(CORR_SPEF)
read_spef $env(CORR_SPEF)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "no parasitic annotation report"
}
# Drivers whose net has no load are left out. A SPEF of another netlist
# leaves thousands of loaded drivers unannotated, and a few are accepted.
source [file join [file dirname [info script]] open_outputs.tcl]
set open_outputs [open_outputs $annotation]
set unannotated [expr {$unannotated - $open_outputs}]
set unannotated_limit 16
if {$unannotated + $partial > $unannotated_limit} {
  stop "[expr {$unannotated + $partial}] drivers without parasitics"
}

# the same paths again
need_file $path_table
set handle [open $path_table]
set rows [split [string trim [read $handle]] \n]
close $handle
set estimate_sum 0.0
set signoff_sum 0.0
set matched 0
set missing 0
set output [open $report_dir/paths_signoff.tsv w]
foreach row $rows {
  lassign [split $row \t] start end estimate_slack estimate_delay
  set start_objects [get_ports -quiet $start]
  set start_option -from
  if {[llength $start_objects] == 0} {
    set start_objects [get_pins -quiet $start]
    set start_option -through
  }
  set end_objects [concat [get_pins -quiet $end] [get_ports -quiet $end]]
  if {[llength $start_objects] == 0 || [llength $end_objects] == 0} {
    incr missing
    continue
  }
  set found [find_timing_paths -path_delay max $start_option $start_objects -to $end_objects]
  if {[llength $found] == 0} {
    incr missing
    continue
  }
  set path [lindex $found 0]
  set delay [path_delay $path]
  set estimate_sum [expr {$estimate_sum + $estimate_delay}]
  set signoff_sum [expr {$signoff_sum + $delay}]
  incr matched
  puts $output [join [list $start $end $estimate_slack [format %.4f [get_property $path slack]] $estimate_delay [format %.4f $delay]] \t]
}
close $output

# A later stage may replace a cell at the start or end of a path, so a few
# paths that cannot be found again are accepted, up to one in fifty.
figure paths [llength $rows]
figure paths_not_found $missing
if {[llength $rows] == 0 || $missing * 50 > [llength $rows]} {
  stop "$missing of [llength $rows] paths not found on the routed database"
}
set estimate_mean [expr {$estimate_sum / $matched}]
set signoff_mean [expr {$signoff_sum / $matched}]
set delay_error [expr {100.0 * ($estimate_mean - $signoff_mean) / $signoff_mean}]
figure mean_delay_estimate [format %.3f $estimate_mean]
figure mean_delay_signoff [format %.3f $signoff_mean]
figure mean_delay_error_pct [format %.2f $delay_error] "|x|<=$delay_limit" [expr {abs($delay_error) <= $delay_limit ? "PASS" : "FAIL"}]

# WNS as sign-off reported it
need_file $env(CORR_SIGNOFF_TIMING)
set handle [open $env(CORR_SIGNOFF_TIMING)]
set signoff_wns ""
foreach line [split [read $handle] \n] {
  set fields [split $line \t]
  if {[lrange $fields 0 1] eq {slack max} && [lindex $fields 2] in {setup {output setup}}} {
    set slack [lindex $fields 4]
    if {$signoff_wns eq "" || $slack < $signoff_wns} {
      set signoff_wns $slack
    }
  }
}
close $handle
if {$signoff_wns eq ""} {
  stop "no setup slack in $env(CORR_SIGNOFF_TIMING)"
}
set estimate_wns [lindex [split [lindex $rows 0] \t] 2]
set rerun_wns ""
foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
  if {[setup_path $path] && ($rerun_wns eq "" || [get_property $path slack] < $rerun_wns)} {
    set rerun_wns [get_property $path slack]
  }
}
if {$rerun_wns eq ""} {
  stop "no setup path on the routed database"
}
set wns_difference [expr {$estimate_wns - $signoff_wns}]
figure wns_estimate [format %.3f $estimate_wns]
figure wns_signoff [format %.3f $signoff_wns]
figure wns_recomputed [format %.3f $rerun_wns]
figure wns_difference [format %.3f $wns_difference] "|x|<=$wns_limit" [expr {abs($wns_difference) <= $wns_limit ? "PASS" : "FAIL"}]

# sign-off's table against this timing of its extraction
# At run 37 the two agreed within 0.011 ns on every path they share, output ports aside.
set recomputed_limit 0.02
set recomputed_difference [expr {$rerun_wns - $signoff_wns}]
figure wns_recomputed_difference [format %.3f $recomputed_difference] "|x|<=$recomputed_limit" \
  [expr {abs($recomputed_difference) <= $recomputed_limit ? "PASS" : "FAIL"}]
exit [expr {abs($delay_error) > $delay_limit || abs($wns_difference) > $wns_limit ||
  abs($recomputed_difference) > $recomputed_limit}]
