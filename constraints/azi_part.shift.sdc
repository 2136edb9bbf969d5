source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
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

# shift mode, scan flip-flops take scan_in and clock gates are open
set_case_analysis 1 [get_ports scan_en]
# shift mode, the top's reset bypass is on
set_case_analysis 1 [get_ports test_mode]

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
set link_outputs [get_ports {res_*}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $link_budget $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs
set_output_delay {*}$outside -max $link_budget $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# scan chains, straight from and to the top's pins
set scan_budget 14.0
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
