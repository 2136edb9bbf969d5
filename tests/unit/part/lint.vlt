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

// the bench drives the reset between clock edges
lint_off -rule SYNCASYNCNET -file "*part_tb.sv" -match "*'part_tb.core_rst_n'*"
