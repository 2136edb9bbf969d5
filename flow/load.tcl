set level $env(LEVEL)
set stage $env(STAGE)
set build $env(BUILD_DIR)/$level
set kit_dir $env(KIT_DIR)
set corner $env(CORNER)
source $kit_dir/views.tcl

# physical views, or the database of the stage before
set view_source [expr {[info exists env(VIEW_SOURCE)] ? $env(VIEW_SOURCE) : "place"}]
set previous [dict get [list floorplan "" place floorplan cts place global_route cts route global_route eco route finish eco views $view_source] $stage]
if {$previous eq ""} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach macro $env(MACROS) {
    read_lef $macro_lef($macro)
  }
  foreach block $env(BLOCKS) {
    read_lef $env(BUILD_DIR)/$block/views/$block.lef
  }
} else {
  read_db $build/$previous.odb
}

# timing views
# Stages after the tree repair setup and hold together, so they load the
# slow and the fast corner in one session.
set corners [expr {$stage in {cts global_route route eco finish} ? {slow fast} : [list $corner]}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach view_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
  read_liberty {*}$corner_option $cell_lib($view_corner)
  foreach macro $env(MACROS) {
    read_liberty {*}$corner_option $macro_lib($macro,$view_corner)
  }
  foreach block $env(BLOCKS) {
    read_liberty {*}$corner_option $env(BUILD_DIR)/$block/views/${block}_$view_corner.lib
  }
}

# kit set-up
source $kit_dir/layers_$level.tcl
source $kit_dir/layer_rc.tcl
foreach view_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
  set cap_scale [dict get $corner_cap_scale $view_corner]
  foreach {layer resistance capacitance} $layer_rc_table {
    set_layer_rc {*}$corner_option -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $cap_scale}]
  }
  foreach {via resistance} $via_rc_table {
    set_layer_rc {*}$corner_option -via $via -resistance $resistance
  }
}
set dont_use {}
set handle [open $kit_dir/dont_use.txt]
foreach line [split [read $handle] \n] {
  if {[llength $line] > 0} {
    lappend dont_use [lindex $line 0]
  }
}
close $handle
set_dont_use $dont_use

proc run_hook {name} {
  set path $::env(FLOW_HOOKS)/$name.tcl
  if {[file exists $path]} {
    uplevel #0 [list source $path]
  }
}

# hold repair
# The SRAM inputs are repaired first to their own margin, while every
# register is out of the hold checks, and then every endpoint to the hold
# margin. Taking back the false paths leaves the constraints' own.
proc repair_hold {} {
  set registers {}
  foreach cell [all_registers -cells] {
    if {![get_property $cell is_memory]} {
      lappend registers $cell
    }
  }
  set_false_path -hold -to $registers
  repair_timing -hold -hold_margin $::sram_hold_margin
  unset_path_exceptions -hold -to $registers
  repair_timing -hold -hold_margin $::hold_margin
}
