ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/part_rtl/unit
PACKAGE ?= $(ROOT)/rtl/azi_pkg.sv
SEED ?= 1
JOBS ?= 3

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MODELS := $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v
RTL := $(addprefix $(ROOT)/rtl/,azi_clock_gate.sv azi_sram_256x48.sv azi_line_banks.sv azi_tap_fetch.sv azi_mac.sv \
	azi_output_stage.sv azi_part.sv)
COLUMNS := 8 4 2

VERILATOR_FLAGS := -Wall --assert -DFUNCTIONAL --timescale 1ns/1ps lint.vlt

.PHONY: test lint slang run wrong collide clean
.SECONDARY:

test: lint slang run wrong collide

lint: $(COLUMNS:%=lint-%)
slang: $(COLUMNS:%=slang-%)
run: $(COLUMNS:%=run-%)

# package copy with the column count changed
$(BUILD)/columns%/azi_pkg.sv: $(PACKAGE)
	mkdir -p $(@D)
	sed 's/MAC_COLUMNS = [0-9]*;/MAC_COLUMNS = $*;/' $< > $@
	grep -q 'MAC_COLUMNS = $*;' $@

lint-%: $(BUILD)/columns%/azi_pkg.sv
	verilator --lint-only $(VERILATOR_FLAGS) --top-module azi_part $< $(RTL) $(MODELS)

# the cells come from their Liberty, because the reader refuses the specify
# blocks of the kit's cell models
CELL_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

slang-%: $(BUILD)/columns%/azi_pkg.sv
	yosys -q -p 'read_liberty -lib $(CELL_LIBERTY)' \
	  -p 'read_slang -DFUNCTIONAL $< $(RTL) $(filter-out $(CELL_MODELS)/%,$(MODELS)) --top azi_part' \
	  -p 'hierarchy -check -top azi_part'

$(BUILD)/columns%/obj/Vpart_tb: $(BUILD)/columns%/azi_pkg.sv $(RTL) part_tb.sv lint.vlt
	verilator --binary $(VERILATOR_FLAGS) --top-module part_tb --build-jobs $(JOBS) -Mdir $(@D) \
	  $< $(RTL) $(MODELS) part_tb.sv > $(BUILD)/columns$*/build.log

run-%: $(BUILD)/columns%/obj/Vpart_tb
	python3 part_model.py --package $(BUILD)/columns$*/azi_pkg.sv --seed $(SEED) --out $(BUILD)/columns$*/good.vec
	$< +vectors=$(BUILD)/columns$*/good.vec | tee $(BUILD)/columns$*/good.log
	grep -q '^UNIT PASS columns $*:' $(BUILD)/columns$*/good.log

# both must fail, each on its own check
wrong: $(BUILD)/columns8/obj/Vpart_tb
	python3 part_model.py --package $(BUILD)/columns8/azi_pkg.sv --seed $(SEED) --out $(BUILD)/columns8/wrong.vec --wrong-result
	if $< +vectors=$(BUILD)/columns8/wrong.vec > $(BUILD)/columns8/wrong.log 2>&1; then \
	  echo "a wrong expectation passed"; exit 1; fi
	grep 'result mismatch' $(BUILD)/columns8/wrong.log

collide: $(BUILD)/columns8/obj/Vpart_tb
	python3 part_model.py --package $(BUILD)/columns8/azi_pkg.sv --seed $(SEED) --out $(BUILD)/columns8/collide.vec --collide
	if $< +vectors=$(BUILD)/columns8/collide.vec > $(BUILD)/columns8/collide.log 2>&1; then \
	  echo "a write beside a tap read passed"; exit 1; fi
	grep 'write meets tap read' $(BUILD)/columns8/collide.log

clean:
	rm -rf $(BUILD)
