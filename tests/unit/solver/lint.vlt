`verilator_config

// package constants that belong to other units
lint_off -rule UNUSEDPARAM -file "*/azi_pkg.sv"

// low product bits fall below the rounding point
lint_off -rule UNUSEDSIGNAL -file "*/azi_solver_lane.sv" -match "*'product'[17:0]*"
lint_off -rule UNUSEDSIGNAL -file "*/azi_backsub.sv" -match "*'product'[17:0]*"

// bits shifted out by the normalization
lint_off -rule UNUSEDSIGNAL -file "*/azi_solver_pivot.sv" -match "*'normal'[5:0]*"

// recurrence temporaries wider than the digits kept at a stage
lint_off -rule UNUSEDSIGNAL -file "*/azi_sqrt.sv" -match "*'remainder'*"
lint_off -rule UNUSEDSIGNAL -file "*/azi_recip.sv" -match "*'partial'*"
lint_off -rule UNUSEDSIGNAL -file "*/azi_recip.sv" -match "*'remainder'*"

// the reset is also sampled by the assertions' disable clause
lint_off -rule SYNCASYNCNET -file "*/azi_*.sv" -match "*'rst_n'*"

// kit models
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -file "*/sg13g2_stdcell/verilog/*"
lint_off -rule SPECIFYIGN -file "*/sg13g2_stdcell/verilog/*"

// the bench drives its inputs between clock edges
lint_off -rule SYNCASYNCNET -file "*solver_tb.sv"

// count and shift of the settings are read by the sequencer, not the solver
lint_off -rule UNUSEDSIGNAL -file "*/azi_solver.sv" -match "*'settings'[285:272]*"

// the fraction of t - o goes to the kernel lookup through position and centre
lint_off -rule UNUSEDSIGNAL -file "*/azi_geometry.sv" -match "*'x'[15:0]*"

// the checker of the bench updates its counts in place on each clock edge
lint_off -rule BLKSEQ -file "*solver_tb.sv"
