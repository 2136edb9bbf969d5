`verilator_config

// package constants that belong to the top
lint_off -rule UNUSEDPARAM -file "*/azi_pkg.sv"

// scan ports are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*/azi_part.sv" -match "*'test_mode'*"
lint_off -rule UNUSEDSIGNAL -file "*/azi_part.sv" -match "*'scan_in'*"

// the reset is also sampled by the assertions' disable clause
lint_off -rule SYNCASYNCNET -file "*/azi_part.sv" -match "*'core_rst_n'*"

// kit models
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -file "*/sg13g2_stdcell/verilog/*"
lint_off -rule SPECIFYIGN -file "*/sg13g2_stdcell/verilog/*"

// each column, group or channel of a gated register loads on its own gated clock
lint_off -rule MULTIDRIVEN -file "*/azi_tap_fetch.sv" -match "*.word_q'"
lint_off -rule MULTIDRIVEN -file "*/azi_tap_fetch.sv" -match "*.first_word_q'"
lint_off -rule MULTIDRIVEN -file "*/azi_mac.sv" -match "*.tap_q'"
lint_off -rule MULTIDRIVEN -file "*/azi_mac.sv" -match "*.weight_q'"
lint_off -rule MULTIDRIVEN -file "*/azi_mac.sv" -match "*_product_q'"
lint_off -rule MULTIDRIVEN -file "*/azi_mac.sv" -match "*_group_q'"

// the bench drives the reset between clock edges
lint_off -rule SYNCASYNCNET -file "*part_tb.sv" -match "*'part_tb.core_rst_n'*"
