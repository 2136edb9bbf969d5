source flow/load.tcl
source flow/settings.tcl

read_constraints
set_wire_rc -signal -layers $signal_layers
set_wire_rc -clock -layers [lrange $signal_layers end-1 end]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set clock_tree_options {}
run_hook cts

# buffers on inputs under case analysis
# Placement's port buffering skips inputs that the functional constraints
# hold constant (scan_in), so each input that drives anything other than
# buffers gets the ports' delay cell here. Hold repair then pads the shift
# paths behind it.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set unbuffered 0
  foreach load [$net getITerms] {
    if {![string match "sg13g2_buf_*" [[[$load getInst] getMaster] getName]]} {
      set unbuffered 1
    }
  }
  if {!$unbuffered || [$bterm getName] in $clock_ports} {
    continue
  }
  set pin_box [$bterm getBBox]
  set location [list [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns [$pin_box yMin]]]
  set name [string map {[ _ ] ""} [$bterm getName]]
  lappend port_buffers [insert_buffer -buffer_cell $case_port_delay_cell -net [$net getName] -location $location \
    -buffer_name port_buffer_$name -net_name port_net_$name]
}
# Repair would take them out again, since their nets are constant in the
# functional mode.
set_dont_touch $port_buffers
puts "port buffers: [llength $port_buffers] inserted"
detailed_placement

# clock cells of the kit
set handle [open $kit_dir/clock_cells.txt]
foreach line [split [read $handle] \n] {
  if {[llength $line] > 1} {
    set clock_cells([lindex $line 0]) [lrange $line 1 end]
  }
}
close $handle

# tree buffers, those of the kit's list that the settings name
set tree_buffers {}
foreach cell $clock_cells(buffers) {
  if {$cell in $clock_tree_buffers} {
    lappend tree_buffers $cell
  }
}
foreach cell [list $clock_root_buffer $clock_leaf_buffer] {
  if {$cell ne "" && $cell ni $clock_cells(buffers)} {
    error "$cell is not among the kit's clock buffers $clock_cells(buffers)"
  }
}
set leaf_option [expr {$clock_leaf_buffer eq "" ? {} : [list -sink_clustering_buffer $clock_leaf_buffer]}]

# clock tree
in_every_mode {
  set_max_transition -clock_path $clock_sink_slew [all_clocks]
}
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $tree_buffers \
  {*}$leaf_option \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  {*}$clock_tree_options
detailed_placement

# port delays from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 3
report_clock_latency -digits 3 > $build/cts_latency.rpt

# buffer ladders
# Setup repair before the tree can leave long ladders of rebuffer cells on a
# side path, which later rounds only lengthen. Each rebuffer cell that a
# buffer drives is taken out here, and repair_design buffers the net again.
set ladder_buffers {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]] || ![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
    continue
  }
  set input_net [[$inst findITerm A] getNet]
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal] && [string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]]} {
      lappend ladder_buffers [$inst getName]
    }
  }
}
puts "buffer ladders: [llength $ladder_buffers] cells removed"
# An empty list would strip every buffer, the clock tree too.
if {[llength $ladder_buffers] > 0} {
  remove_buffers {*}$ladder_buffers
}

# setup and hold repair
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin [dict get $stage_setup_margin cts]
repair_hold
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach scene $scenes {
  puts "scene $scene"
  report_checks -path_delay min_max -corner $scene -format slack_only -digits 3
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $build/cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 3 > $build/cts_hold_paths.rpt
report_checks -path_delay max -through [get_pins -hierarchical */A_DOUT*] -corner slow -format full_clock_expanded -digits 3 > $build/cts_sram_read.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_electrical.rpt
report_design_area
run_hook cts_reports

global_connect
write_db $build/cts.odb
write_def $build/cts.def
