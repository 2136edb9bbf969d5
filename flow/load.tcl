set level $env(LEVEL)
set stage $env(STAGE)
set build $env(BUILD_DIR)/$level
set kit_dir $env(KIT_DIR)
set corner $env(CORNER)
source $kit_dir/views.tcl

# physical views, or the database of the stage before
set previous [dict get {floorplan "" place floorplan views place} $stage]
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
read_liberty $cell_lib($corner)
foreach macro $env(MACROS) {
  read_liberty $macro_lib($macro,$corner)
}
foreach block $env(BLOCKS) {
  read_liberty $env(BUILD_DIR)/$block/views/${block}_$corner.lib
}

# kit set-up
source $kit_dir/layers_$level.tcl
source $kit_dir/layer_rc.tcl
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
