source flow/load.tcl
source flow/settings.tcl

read_constraints
set_wire_rc -signal -layers $signal_layers
set_wire_rc -clock -layers [lrange $signal_layers end-1 end]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
run_hook place

# global placement
global_placement -timing_driven -density $place_density -random_seed $place_seed

# spare cells, ahead of the chains that take their flops
source flow/spares.tcl

# scan chains
source flow/scan_stitch.tcl

# SRAM read capture
source flow/sram_capture.tcl

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports

# Repair may otherwise rebuffer a pin's buffer and later take it out, which
# leaves the pin on logic (the top's ingest_rst_n on its synchronizer and
# bypass). The partition's pins all kept their buffers without this.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set pin_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  foreach load [[$bterm getNet] getITerms] {
    if {[string match "sg13g2_buf_*" [[[$load getInst] getMaster] getName]]} {
      lappend pin_buffers [[$load getInst] getName]
    }
  }
}
if {$keep_pin_buffers && [llength $pin_buffers] > 0} {
  set_dont_touch [get_cells $pin_buffers]
}
puts "pin buffers kept: [llength $pin_buffers]"
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# legal placement
detailed_placement

# setup repair of the few ends that placement left short
estimate_parasitics -placement
repair_timing -setup -setup_margin [dict get $stage_setup_margin place]
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_wns -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $build/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.rpt
report_checks -path_delay max -through [get_pins -hierarchical */A_DOUT*] -format full_clock_expanded -digits 3 > $build/place_sram_read.rpt
report_design_area
run_hook place_reports

write_db $build/place.odb
write_def $build/place.def
