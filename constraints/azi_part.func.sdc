source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 6.4516 [get_ports core_clk]
set_clock_uncertainty -setup 0.194 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# The flow sets clock_tree_built once the tree is built and reads this file
# again, so that the port delays follow the measured clock arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# functional mode, scan shift off
set_case_analysis 0 [get_ports scan_en]
# functional mode, no test bypass of the reset
set_case_analysis 0 [get_ports test_mode]
# the top holds the chain inputs low outside test
set_case_analysis 0 [get_ports scan_in*]

# drivers and loads
# Views for the top are written with timing_views set, because the timing
# model would otherwise count the driving cell into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.050 [all_outputs]

# links from and to the top's registers
set link_budget 2.4
set link_inputs [get_ports {core_rst_n lb_* tap_* wt_* cfg_*}]
set link_outputs [get_ports {res_* scan_out*}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $link_budget $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs
set_output_delay {*}$outside -max $link_budget $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs
