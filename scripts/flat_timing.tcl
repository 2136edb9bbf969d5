set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set report_dir $env(FLAT_REPORT_DIR)
file mkdir $report_dir

# summary lines
proc figure {name value {limit ""} {result INFO}} {
  puts [format "FLAT mode=%s corner=%s figure=%s value=%s limit=%s result=%s" \
    $::mode $::corner $name $value [expr {$limit eq "" ? "none" : $limit}] $result]
}

proc stop {message} {
  puts [format "FLAT mode=%s corner=%s error=\"%s\"" $::mode $::corner $message]
  exit 1
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    stop "missing or empty input $path"
  }
}

# libraries of one corner
source $env(KIT_DIR)/views.tcl
need_file $cell_lib($corner)
read_liberty $cell_lib($corner)
foreach macro $env(MACROS) {
  need_file $macro_lib($macro,$corner)
  read_liberty $macro_lib($macro,$corner)
}

# both levels as netlists
# The partition is read as a module and not as its timing model, so paths
# inside the partitions and their own clock trees are timed. No LEF is read,
# because a session with LEF flattens the partitions into the database, and
# their pins and the -path of their parasitics are then lost.
foreach path [list $env(FLAT_PART_NETLIST) $env(FLAT_TOP_NETLIST)] {
  need_file $path
  read_verilog $path
}
link_design azi_top

# parasitics
need_file $env(FLAT_TOP_SPEF)
read_spef $env(FLAT_TOP_SPEF)
set partitions [lsort [lmap cell [get_cells -filter "ref_name == azi_part"] {get_full_name $cell}]]
if {[llength $partitions] != 4} {
  stop "found [llength $partitions] partition instances, expected u_part0 to u_part3"
}
need_file $env(FLAT_PART_SPEF)
foreach instance $partitions {
  read_spef -path $instance $env(FLAT_PART_SPEF)
}

# constraints of the mode, clocks propagated
set ::clock_tree_built 1
need_file $env(FLAT_SDC)
read_sdc $env(FLAT_SDC)
set_propagated_clock [all_clocks]

# annotation
# A wrong -path or a SPEF of another netlist leaves thousands of loaded
# drivers unannotated, and a few are accepted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set annotation_file [open $report_dir/annotation.rpt w]
puts $annotation_file $annotation
close $annotation_file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "no parasitic annotation report"
}
# Drivers whose net has no load are counted apart.
source [file join [file dirname [info script]] open_outputs.tcl]
set open_outputs [open_outputs $annotation]
figure open_outputs $open_outputs
set unannotated_limit 16
set unannotated [expr {$unannotated + $partial - $open_outputs}]
if {$unannotated > $unannotated_limit} {
  figure unannotated_drivers $unannotated "<=$unannotated_limit" FAIL
  stop "$unannotated drivers without parasitics, see $report_dir/annotation.rpt"
}
figure unannotated_drivers $unannotated "<=$unannotated_limit" PASS

# setup and hold
proc judge_slack {name value} {
  if {$value eq "INF" || $value > 1e20} {
    stop "no constrained path for $name"
  }
  figure $name [format %.3f $value] ">=0" [expr {$value < 0.0 ? "FAIL" : "PASS"}]
}

judge_slack setup_wns [sta::worst_slack -max]
figure setup_tns [format %.3f [sta::total_negative_slack -max]]
judge_slack hold_wns [sta::worst_slack -min]
figure hold_tns [format %.3f [sta::total_negative_slack -min]]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 3 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 3 > $report_dir/hold.rpt

# paths across a partition boundary
set boundary [get_pins [lmap instance $partitions {string cat $instance /*}]]
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -through $boundary -group_path_count 10 -sort_by_slack]
  if {[llength $paths] == 0} {
    stop "no $check path crosses a partition boundary"
  }
  set worst [lindex $paths 0]
  judge_slack boundary_${check}_wns [get_property $worst slack]
  foreach path [lrange $paths 0 4] {
    puts [format "FLAT_PATH mode=%s corner=%s check=%s slack=%.3f from=%s to=%s" $mode $corner $check \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  report_checks -path_delay $delay -through $boundary -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -digits 3 > $report_dir/boundary_$check.rpt
}

# clock arrival at every register and SRAM clock pin
# Arrivals are the rising edge with the late derate of the constraints, so
# their spread is the skew that the tree itself leaves. The spread between a
# late and an early arrival adds the derates twice and is printed apart.
set insertion_limit 5.1
set skew_limit 0.7
set judged [expr {$corner eq "slow"}]
set clock_pins [all_registers -clock_pins]
set unclocked {}
foreach pin $clock_pins {
  if {[llength [get_property $pin clocks]] == 0} {
    lappend unclocked [get_full_name $pin]
  }
}
figure register_clock_pins [llength $clock_pins]

# A clock pin that no clock reaches would drop out of the insertion and skew
# figures below, so a cut branch of any tree stops the run.
if {[llength $unclocked] > 0} {
  figure unclocked_clock_pins [llength $unclocked] 0 FAIL
  stop "[llength $unclocked] register clock pins reached by no clock, first [lindex $unclocked 0]"
}
figure unclocked_clock_pins 0 0 PASS
foreach clock {core_clk ingest_clk} {
  set late {}
  set early {}
  set names {}
  set inside {}
  set register_late {}
  set sram_late {}
  foreach pin $clock_pins {
    if {[lsearch -exact [lmap pin_clock [get_property $pin clocks] {get_full_name $pin_clock}] $clock] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      stop "no arrival of $clock at [get_full_name $pin]"
    }
    set name [get_full_name $pin]
    lappend late $arrival
    lappend early [get_property $pin arrival_min_rise]
    lappend names $name
    dict incr inside [lindex [split $name /] 0]
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sram_late $arrival
    } else {
      lappend register_late $arrival
    }
  }
  if {[llength $late] == 0} {
    stop "no clock pin reached by $clock"
  }
  if {$clock eq "core_clk"} {
    foreach instance $partitions {
      if {![dict exists $inside $instance]} {
        stop "no clock pin of $clock inside $instance"
      }
    }
  }

  set order [lsort -real -indices $late]
  set first [lindex $order 0]
  set last [lindex $order end]
  set minimum [lindex $late $first]
  set maximum [lindex $late $last]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set skew [expr {$maximum - $minimum}]
  set spread [expr {$maximum - [tcl::mathfunc::min {*}$early]}]
  figure ${clock}_clock_pins [llength $late]
  figure ${clock}_insertion_min [format %.3f $minimum]
  figure ${clock}_insertion_mean [format %.3f $mean]
  if {$judged && $clock eq "core_clk"} {
    figure ${clock}_insertion_max [format %.3f $maximum] "<=$insertion_limit" [expr {$maximum > $insertion_limit ? "FAIL" : "PASS"}]
    figure ${clock}_skew [format %.3f $skew] "<=$skew_limit" [expr {$skew > $skew_limit ? "FAIL" : "PASS"}]
  } else {
    figure ${clock}_insertion_max [format %.3f $maximum]
    figure ${clock}_skew [format %.3f $skew]
  }
  figure ${clock}_late_early_spread [format %.3f $spread]

  # SRAM clock pins may run early by design, so the registers alone are shown too
  if {[llength $sram_late] > 0 && [llength $register_late] > 0} {
    set register_minimum [tcl::mathfunc::min {*}$register_late]
    figure ${clock}_register_skew [format %.3f [expr {[tcl::mathfunc::max {*}$register_late] - $register_minimum}]]
    figure ${clock}_sram_advance [format %.3f [expr {$register_minimum - [tcl::mathfunc::min {*}$sram_late]}]]
  }
  puts "FLAT_PIN mode=$mode corner=$corner clock=$clock earliest=[lindex $names $first] latest=[lindex $names $last]"

  set handle [open $report_dir/${clock}_arrival.txt w]
  foreach index [lreverse $order] {
    puts $handle [format "%.3f %.3f %s" [lindex $late $index] [lindex $early $index] [lindex $names $index]]
  }
  close $handle
}

exit 0
