ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/solver/unit
SEED ?= 1
JOBS ?= 3

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CELL_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_FILES := $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
MODELS := $(SRAM_FILES) $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v
RTL := $(addprefix $(ROOT)/rtl/,azi_pkg.sv azi_sram_256x32.sv azi_clock_gate.sv azi_geometry.sv azi_sqrt.sv azi_recip.sv \
	azi_solver_pivot.sv azi_solver_lane.sv azi_solver_engine.sv azi_kernel_lookup.sv azi_backsub.sv azi_solver.sv)
MODEL := $(ROOT)/model/solver.py $(ROOT)/model/solver_accuracy.py

VERILATOR_FLAGS := -Wall --assert -DFUNCTIONAL --timescale 1ns/1ps lint.vlt

.PHONY: test lint slang run wrong accuracy clean
.SECONDARY:

test: lint slang accuracy run wrong

lint:
	verilator --lint-only $(VERILATOR_FLAGS) --top-module azi_solver $(RTL) $(MODELS)

# the clock-gate cell comes from the kit's Liberty, whose models the
# elaboration can't read
slang:
	yosys -q -p 'read_liberty -lib $(CELL_LIBERTY); read_slang -DFUNCTIONAL $(RTL) $(SRAM_FILES) --top azi_solver; hierarchy -check -top azi_solver'

accuracy:
	cd $(ROOT)/model && python3 solver_accuracy.py

$(BUILD)/obj/Vsolver_tb: $(RTL) solver_tb.sv lint.vlt
	mkdir -p $(@D)
	verilator --binary $(VERILATOR_FLAGS) --top-module solver_tb --build-jobs $(JOBS) -Mdir $(@D) \
	  $(RTL) $(MODELS) solver_tb.sv > $(BUILD)/build.log

$(BUILD)/good.vec: solver_vectors.py $(MODEL)
	mkdir -p $(@D)
	python3 solver_vectors.py --seed $(SEED) --out $@

$(BUILD)/wrong.vec: solver_vectors.py $(MODEL)
	mkdir -p $(@D)
	python3 solver_vectors.py --seed $(SEED) --wrong --out $@

run: $(BUILD)/obj/Vsolver_tb $(BUILD)/good.vec
	$< +vectors=$(BUILD)/good.vec | tee $(BUILD)/good.log
	grep -q '^UNIT PASS solver' $(BUILD)/good.log

# one expected weight is changed, so the bench must fail on it
wrong: $(BUILD)/obj/Vsolver_tb $(BUILD)/wrong.vec
	if $< +vectors=$(BUILD)/wrong.vec > $(BUILD)/wrong.log 2>&1; then \
	  echo "a wrong expected weight passed"; exit 1; fi
	grep 'weight mismatch in set 200' $(BUILD)/wrong.log

clean:
	rm -rf $(BUILD)
