source flow/load.tcl
source flow/settings.tcl

set ::clock_tree_built 1
read_constraints
run_hook finish

# final views
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_power.v

# extracted timing
source flow/extract.tcl
extract_spef $build/final

# reports
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach scene $scenes {
  puts "scene $scene"
  report_checks -path_delay min_max -corner $scene -format slack_only -digits 3
}
report_clock_skew -digits 3

# endpoints under the stage margin
set route_margin [dict get $stage_setup_margin route]
set short_endpoints 0
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_max]
  if {$slack ne "INF" && $slack < $route_margin} {
    incr short_endpoints
  }
}
puts "endpoints under the route margin of $route_margin ns: $short_endpoints"
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $build/final_paths.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 3 > $build/final_hold_paths.rpt
report_checks -path_delay max -through [get_pins -hierarchical */A_DOUT*] -corner slow -format full_clock_expanded -digits 3 > $build/final_sram_read.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_electrical.rpt
report_design_area
run_hook finish_reports

source flow/slack_gate.tcl
