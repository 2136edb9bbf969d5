`verilator_config

// package constants that other levels use
lint_off -rule UNUSEDPARAM -file "*/azi_pkg.sv"

// the geometry's position and centre serve the solver, not the sequencer
lint_off -rule PINCONNECTEMPTY -file "*/azi_sequencer.sv" -match "*'position'*"
lint_off -rule PINCONNECTEMPTY -file "*/azi_sequencer.sv" -match "*'centre'*"

// scan ports of the partition are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*/azi_part.sv" -match "*'test_mode'*"
lint_off -rule UNUSEDSIGNAL -file "*/azi_part.sv" -match "*'scan_in'*"

// the partition reset is also sampled by the assertions' disable clause
lint_off -rule SYNCASYNCNET -file "*/azi_part.sv" -match "*core_rst_n'*"

// kit models
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -file "*/sg13g2_stdcell/verilog/*"
lint_off -rule SPECIFYIGN -file "*/sg13g2_stdcell/verilog/*"

// the ingest bench forces the first stage of the ingest-to-core synchronizer
lint_off -rule SYNCASYNCNET -file "*/azi_sync.sv" -match "*u_ingest_to_core.stage*"

// the core reset is also sampled by the assertions' disable clauses
lint_off -rule SYNCASYNCNET -file "*/azi_top.sv" -match "*core_rst_sync_n'*"
lint_off -rule SYNCASYNCNET -file "*/azi_merger.sv" -match "*core_rst_sync_n'*"
lint_off -rule SYNCASYNCNET -file "*/azi_weight_table.sv" -match "*core_rst_sync_n'*"

// each entry or field of a gated register group loads on its own gated clock
lint_off -rule MULTIDRIVEN -file "*/azi_ingest_fifo.sv" -match "*.storage'"
lint_off -rule MULTIDRIVEN -file "*/azi_merger.sv" -match "*.storage'"
lint_off -rule MULTIDRIVEN -file "*/azi_top.sv" -match "*res_data'"
lint_off -rule MULTIDRIVEN -file "*/azi_sequencer.sv" -match "*.queue'"
lint_off -rule MULTIDRIVEN -file "*/azi_ingest_router.sv" -match "*.stage_beat'"
lint_off -rule MULTIDRIVEN -file "*/azi_ingest_router.sv" -match "*.head'"
lint_off -rule MULTIDRIVEN -file "*/azi_ingest_router.sv" -match "*.tail'"
lint_off -rule MULTIDRIVEN -file "*/azi_ingest_router.sv" -match "*.word_count'"
lint_off -rule MULTIDRIVEN -file "*/azi_config_decoder.sv" -match "*bank'"
lint_off -rule MULTIDRIVEN -file "*/azi_tap_fetch.sv" -match "*.word_q'"
lint_off -rule MULTIDRIVEN -file "*/azi_tap_fetch.sv" -match "*.first_word_q'"
lint_off -rule MULTIDRIVEN -file "*/azi_mac.sv" -match "*.tap_q'"
lint_off -rule MULTIDRIVEN -file "*/azi_mac.sv" -match "*.weight_q'"
lint_off -rule MULTIDRIVEN -file "*/azi_mac.sv" -match "*_product_q'"
lint_off -rule MULTIDRIVEN -file "*/azi_mac.sv" -match "*_group_q'"
