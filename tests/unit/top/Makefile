ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/top_rtl/unit
JOBS ?= 3

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MODELS := $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v

# the whole top for lint, the units for the benches
TOP_RTL := $(ROOT)/rtl/azi_pkg.sv $(filter-out $(ROOT)/rtl/azi_pkg.sv,$(wildcard $(ROOT)/rtl/*.sv))
INGEST_RTL := $(addprefix $(ROOT)/rtl/,azi_pkg.sv azi_sync.sv azi_reset_sync.sv azi_reset_ctrl.sv azi_clock_gate.sv \
	azi_ingest_port.sv azi_ingest_fifo.sv azi_ingest_router.sv)
DECODER_RTL := $(addprefix $(ROOT)/rtl/,azi_pkg.sv azi_clock_gate.sv azi_config_decoder.sv azi_table_control.sv)
SEQUENCER_RTL := $(addprefix $(ROOT)/rtl/,azi_pkg.sv azi_clock_gate.sv azi_sram_256x48.sv azi_sequencer.sv azi_geometry.sv \
	azi_weight_table.sv azi_weight_broadcast.sv azi_merger.sv)

VERILATOR_FLAGS := -Wall --assert -DFUNCTIONAL --timescale 1ns/1ps lint.vlt
BENCH_FLAGS := $(VERILATOR_FLAGS) --binary --timing --build-jobs $(JOBS) -Wno-fatal

.PHONY: test lint slang ingest decoder sequencer sequencer-2 wrong clean

test: lint slang ingest decoder sequencer sequencer-2 wrong

lint:
	verilator --lint-only $(VERILATOR_FLAGS) ../solver/lint.vlt --top-module azi_top $(TOP_RTL) $(MODELS)

# the cells come from their Liberty, because the reader refuses the specify
# blocks of the kit's cell models
CELL_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

slang:
	yosys -q -p 'read_liberty -lib $(CELL_LIBERTY)' \
	  -p 'read_slang -DFUNCTIONAL $(TOP_RTL) $(filter-out $(CELL_MODELS)/%,$(MODELS)) --top azi_top' \
	  -p 'hierarchy -check -top azi_top'

define bench
$(BUILD)/$(1)/obj/V$(1)_tb: $(1)_tb.sv lint.vlt $(2)
	mkdir -p $(BUILD)/$(1)
	verilator $(BENCH_FLAGS) --top-module $(1)_tb -Mdir $$(@D) $(2) $(MODELS) $(1)_tb.sv > $(BUILD)/$(1)/build.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/build.log; exit 1; }
endef

$(eval $(call bench,ingest,$(INGEST_RTL)))
$(eval $(call bench,decoder,$(DECODER_RTL)))
$(eval $(call bench,sequencer,$(SEQUENCER_RTL)))

define run
$(1): $(BUILD)/$(1)/obj/V$(1)_tb
	$$< | tee $(BUILD)/$(1)/run.log
	grep -q '^UNIT PASS $(1)' $(BUILD)/$(1)/run.log
endef

$(foreach name,ingest decoder sequencer,$(eval $(call run,$(name))))

# the spacing rule at two MAC columns, from a package copy
$(BUILD)/columns2/azi_pkg.sv: $(ROOT)/rtl/azi_pkg.sv
	mkdir -p $(@D)
	sed 's/MAC_COLUMNS = [0-9]*;/MAC_COLUMNS = 2;/' $< > $@
	grep -q 'MAC_COLUMNS = 2;' $@

$(BUILD)/columns2/obj/Vsequencer_tb: $(BUILD)/columns2/azi_pkg.sv $(SEQUENCER_RTL) sequencer_tb.sv lint.vlt
	verilator $(BENCH_FLAGS) --top-module sequencer_tb -Mdir $(@D) $< $(filter-out $(ROOT)/rtl/azi_pkg.sv,$(SEQUENCER_RTL)) \
	  $(MODELS) sequencer_tb.sv > $(BUILD)/columns2/build.log 2>&1 || { tail -20 $(BUILD)/columns2/build.log; exit 1; }

sequencer-2: $(BUILD)/columns2/obj/Vsequencer_tb
	$< | tee $(BUILD)/columns2/run.log
	grep -q '^UNIT PASS sequencer' $(BUILD)/columns2/run.log

# the spacing check must catch a command one cycle early
wrong: $(BUILD)/sequencer/obj/Vsequencer_tb
	$< +early > $(BUILD)/sequencer/wrong.log 2>&1 || true
	if grep -q '^UNIT PASS' $(BUILD)/sequencer/wrong.log; then echo "a wrong spacing passed"; exit 1; fi
	grep 'MISMATCH spacing' $(BUILD)/sequencer/wrong.log

clean:
	rm -rf $(BUILD)
