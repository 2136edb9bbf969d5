source flow/load.tcl
source flow/settings.tcl

set view_name ${level}_[scene_name $view_mode $corner]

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
