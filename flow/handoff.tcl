set level $env(LEVEL)
set build $env(BUILD_DIR)/$level
set step $env(HANDOFF_STEP)
set mode $env(HANDOFF_MODE)
source $env(KIT_DIR)/views.tcl

# routed database and every extraction corner
# The written SDC names its reference pins, so it is read back in a session
# of the slow corner alone, and both sessions report the slow corner. Blocks
# are timed by their views of the same mode.
set corners [expr {$step eq "write" ? {slow typ fast} : {slow}}]
read_db $build/final.odb
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$corner_option $cell_lib($corner)
  foreach macro $env(MACROS) {
    read_liberty {*}$corner_option $macro_lib($macro,$corner)
  }
  foreach block $env(BLOCKS) {
    set block_view [expr {$mode eq "func" ? "${block}_$corner" : "${block}_${mode}_$corner"}]
    read_liberty {*}$corner_option $env(BUILD_DIR)/$block/views/$block_view.lib
  }
  read_spef {*}$corner_option $build/final_$corner.spef
}

# constraints
# The project's SDC asks sign-off's port-delay script for its port delays,
# which then count from the register nearest the mean clock arrival at every
# corner loaded. write_sdc keeps each as a plain delay with that register's clock
# pin as -reference_pin, so the written file stands alone.
if {$step eq "write"} {
  set ::clock_tree_built 1
  read_sdc $env(SDC)
  write_sdc -no_timestamp -digits 6 $env(HANDOFF_SDC)

  # The driving cell is written with the slow corner's library name, which a
  # session of another corner does not have, so the name is left out.
  set handle [open $env(HANDOFF_SDC)]
  set text [read $handle]
  close $handle
  set handle [open $env(HANDOFF_SDC) w]
  puts -nonewline $handle [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
  close $handle
} else {
  read_sdc $env(HANDOFF_SDC)
  if {[info commands at_mean_arrival] ne "" || [info exists ::clock_tree_built]} {
    error "$env(HANDOFF_SDC) reached sign-off's port-delay script"
  }
}

# figures at the slow corner
set corner_option [expr {[llength $corners] > 1 ? {-corner slow} : {}}]
proc port_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay {*}$::corner_option -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return none
  }
  format %.6f [get_property [lindex $paths 0] slack]
}
set figures [list \
  setup_wns [format %.6f [worst_slack -max {*}$corner_option]] \
  setup_tns [format %.6f [total_negative_slack -max {*}$corner_option]] \
  hold_wns [format %.6f [worst_slack -min {*}$corner_option]] \
  hold_tns [format %.6f [total_negative_slack -min {*}$corner_option]] \
  input_setup [port_slack max -from [all_inputs -no_clocks]] \
  input_hold [port_slack min -from [all_inputs -no_clocks]] \
  output_setup [port_slack max -to [all_outputs]] \
  output_hold [port_slack min -to [all_outputs]]]
puts "HANDOFF $step $level [file tail $env(HANDOFF_SDC)] $figures"

if {$step eq "write"} {
  set handle [open $env(HANDOFF_FIGURES) w]
  puts $handle $figures
  close $handle
  exit 0
}

# same figures as the project's SDC gave
set handle [open $env(HANDOFF_FIGURES)]
set expected [read -nonewline $handle]
close $handle
set differ 0
foreach {name value} $expected {
  set found [dict get $figures $name]
  if {[string is double -strict $value] && [string is double -strict $found] ? abs($found - $value) > 2e-6 : $found ne $value} {
    puts "HANDOFF differ $level [file tail $env(HANDOFF_SDC)] $name project=$value written=$found"
    set differ 1
  }
}
if {$differ} {
  exit 1
}
puts "HANDOFF same $level [file tail $env(HANDOFF_SDC)]"
