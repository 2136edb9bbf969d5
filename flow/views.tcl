# A view of the shift mode takes each block's shift view. The blocks are kept
# from the loader, which would read their functional views first, because a
# second view of a cell only replaces its delays and loses the scan arcs.
set view_mode [expr {[info exists env(VIEW_MODE)] ? $env(VIEW_MODE) : "func"}]
set view_blocks $env(BLOCKS)
if {$view_mode ne "func"} {
  set env(BLOCKS) {}
}

source flow/load.tcl
source flow/settings.tcl

if {$view_mode ne "func"} {
  foreach block $view_blocks {
    read_liberty $env(BUILD_DIR)/$block/views/${block}_${view_mode}_$corner.lib
  }
}
set view_name [expr {$view_mode eq "func" ? "${level}_$corner" : "${level}_${view_mode}_$corner"}]

# The constraints leave out the driving cell under timing_views, since the
# model would count it into every arc.
set ::timing_views 1
set ::clock_tree_built [expr {$previous eq "final"}]
read_sdc $env(SDC)
set_wire_rc -signal -layers $signal_layers
set_wire_rc -clock -layers [lrange $signal_layers end-1 end]
if {$previous eq "final"} {
  read_spef $build/final_$corner.spef
} else {
  estimate_parasitics -placement
}

file mkdir $build/views
write_timing_model -library_name $view_name $build/views/$view_name.lib
if {$view_mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
