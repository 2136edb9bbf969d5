source flow/load.tcl
source flow/settings.tcl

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
write_timing_model -library_name ${level}_$corner $build/views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
