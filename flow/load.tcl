set level $env(LEVEL)
set stage $env(STAGE)
set build $env(BUILD_DIR)/$level
set kit_dir $env(KIT_DIR)
set corner $env(CORNER)
source $kit_dir/views.tcl

# physical views, or the database of the stage before
set view_source [expr {[info exists env(VIEW_SOURCE)] ? $env(VIEW_SOURCE) : "place"}]
set previous [dict get [list floorplan "" place floorplan cts place global_route cts route global_route eco route finish eco gate final views $view_source] $stage]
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
# slow and the fast corner in one session. Every layout stage times both
# modes, each corner of each mode a scene of its own, so that repair and the
# slack gate also see the shift paths, which the functional constraints hold
# constant. A view is written in a session of one mode and one corner.
set corners [expr {$stage in {cts global_route route eco finish gate} ? {slow fast} : [list $corner]}]
set modes [expr {$stage eq "views" ? {} : {func shift}}]
proc scene_name {mode view_corner} {
  expr {$mode eq "func" ? $view_corner : "${mode}_$view_corner"}
}
proc corner_scenes {view_corner} {
  lmap mode $::modes {scene_name $mode $view_corner}
}
proc read_library {path} {
  set known [lmap library [get_libs *] {get_name $library}]
  read_liberty $path
  set added [lmap library [get_libs *] {
    set name [get_name $library]
    if {$name in $known} continue
    set name
  }]
  if {[llength $added] != 1} {
    error "$path gave the libraries {$added}"
  }
  lindex $added 0
}
if {[llength $modes] == 0} {
  read_liberty $cell_lib($corner)
  foreach macro $env(MACROS) {
    read_liberty $macro_lib($macro,$corner)
  }
  # a view of one mode reads the blocks' views of that mode
  set view_mode [expr {[info exists env(VIEW_MODE)] ? $env(VIEW_MODE) : "func"}]
  foreach block $env(BLOCKS) {
    read_liberty $env(BUILD_DIR)/$block/views/${block}_[scene_name $view_mode $corner].lib
  }
  set scenes {}
} else {
  foreach view_corner $corners {
    foreach mode $modes {
      set libraries($mode,$view_corner) {}
    }
    foreach path [concat [list $cell_lib($view_corner)] [lmap macro $env(MACROS) {set macro_lib($macro,$view_corner)}]] {
      set library [read_library $path]
      foreach mode $modes {
        lappend libraries($mode,$view_corner) $library
      }
    }
    # A block's cell takes its pins and arcs from the first view read, and a
    # later view only its delays, so the shift view, which holds the
    # functional arcs and the scan inputs' checks, is read first.
    foreach block $env(BLOCKS) {
      foreach mode [lreverse $modes] {
        lappend libraries($mode,$view_corner) [read_library $env(BUILD_DIR)/$block/views/${block}_[scene_name $mode $view_corner].lib]
      }
    }
  }
  set scenes {}
  foreach mode $modes {
    set_mode $mode
    foreach view_corner $corners {
      set scene [scene_name $mode $view_corner]
      define_scene $scene -mode $mode -liberty $libraries($mode,$view_corner)
      lappend scenes $scene
    }
  }
  set_mode func
}

# constraints of every mode
# Each read adds to what the modes hold, as a second read of one SDC does.
proc read_constraints {} {
  if {[llength $::modes] == 0} {
    read_sdc $::env(SDC)
    return
  }
  set_mode func
  read_sdc $::env(SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
}

# runs a script once in each mode, for constraints that the flow adds itself
proc in_every_mode {script} {
  foreach mode [expr {[llength $::modes] == 0 ? {func} : $::modes}] {
    if {[llength $::modes] > 0} {
      set_mode $mode
    }
    uplevel 1 $script
  }
  if {[llength $::modes] > 0} {
    set_mode func
  }
}

# kit set-up
source $kit_dir/layers_$level.tcl
source $kit_dir/layer_rc.tcl
foreach view_corner $corners {
  set cap_scale [dict get $corner_cap_scale $view_corner]
  foreach scene [expr {[llength $scenes] == 0 ? {{}} : [corner_scenes $view_corner]}] {
    set corner_option [expr {$scene eq "" ? {} : [list -corner $scene]}]
    foreach {layer resistance capacitance} $layer_rc_table {
      set_layer_rc {*}$corner_option -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $cap_scale}]
    }
    foreach {via resistance} $via_rc_table {
      set_layer_rc {*}$corner_option -via $via -resistance $resistance
    }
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
  in_every_mode {
    set_false_path -hold -to $registers
  }
  repair_timing -hold -hold_margin $::sram_hold_margin
  in_every_mode {
    unset_path_exceptions -hold -to $registers
  }
  repair_timing -hold -hold_margin $::hold_margin
}
