source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 6.4516 [get_ports core_clk]
set_clock_uncertainty -setup 0.194 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# ingest_clk
create_clock -name ingest_clk -period 8.0 [get_ports ingest_clk]
set_clock_uncertainty -setup 0.24 [get_clocks ingest_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ingest_clk]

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
# functional mode, resets go through their synchronizers
set_case_analysis 0 [get_ports test_mode]
# the chip holds the chain inputs low outside test
set_case_analysis 0 [get_ports scan_in*]

# drivers and loads
# The top's views for the chip are written with timing_views set, because the
# timing model would otherwise count the driving cell into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.025 [all_outputs]

# ingest stream
set ingest [at_mean_arrival ingest_clk]
set ingest_inputs [get_ports {ingest_tdata* ingest_tvalid ingest_tlast}]
set_input_delay {*}$ingest -max 3.6 $ingest_inputs
set_input_delay {*}$ingest -min 0.0 $ingest_inputs
set_output_delay {*}$ingest -max 3.6 [get_ports ingest_tready]
set_output_delay {*}$ingest -min 0.0 [get_ports ingest_tready]

# output stream
set core [at_mean_arrival core_clk]
set out_outputs [get_ports {out_tdata* out_tvalid out_tlast}]
set_input_delay {*}$core -max 2.6 [get_ports out_tready]
set_input_delay {*}$core -min 0.0 [get_ports out_tready]
set_output_delay {*}$core -max 2.6 $out_outputs
set_output_delay {*}$core -min 0.0 $out_outputs

# status
set_output_delay {*}$core -max 3.5 [get_ports status_*]
set_output_delay {*}$core -min 0.0 [get_ports status_*]

# scan chains
# Chains 16 to 19 shift on ingest_clk and every other chain on core_clk.
set scan_budget 10.0
set core_chains {}
set ingest_chains {}
for {set chain 0} {$chain < [llength [get_ports scan_out*]]} {incr chain} {
  if {$chain >= 16 && $chain < 20} {
    lappend ingest_chains $chain
  } else {
    lappend core_chains $chain
  }
}
foreach {clock chains} [list $core $core_chains $ingest $ingest_chains] {
  set outputs [get_ports [lmap chain $chains {format {scan_out[%d]} $chain}]]
  set_output_delay {*}$clock -max $scan_budget $outputs
  set_output_delay {*}$clock -min 0.0 $outputs
}

# Chain ends carry data only while scan_en is high, and the partitions' chain
# ends cannot meet a functional budget through the top, so they are cut here.
set_false_path -to [get_ports scan_out*]

# clock crossing
# The clocks are asynchronous. Every path between them ends at an azi_sync
# first stage or starts at an ingest FIFO word that the synchronized write
# pointer qualifies. Each is bounded to one core_clk period, no longer than
# either source period, so that Gray pointer bits never skew by a source cycle
# and a word settles before its pointer. Hold between unrelated edges has no
# meaning and is cut.
set_max_delay 6.4516 -ignore_clock_latency -from [get_clocks ingest_clk] -to [get_clocks core_clk]
set_max_delay 6.4516 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ingest_clk]
set_false_path -hold -from [get_clocks ingest_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ingest_clk]

# resets
# Both resets are asserted asynchronously and reach only the two reset
# synchronizers. They are bounded to one core_clk period so that an assertion
# reaches both domains within a cycle, and their hold check is cut.
set_max_delay 6.4516 -ignore_clock_latency -from [get_ports {core_rst_n ingest_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ingest_rst_n}]
