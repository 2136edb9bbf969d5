# synthesis: gatesyn, placement: laypnr, pictures: openroad

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
PICTURE_TOOL := openroad
VIEW_THREADS ?= 2
FLOW_HOOK_FILES := $(wildcard tools/hooks/*.tcl)

# $(1) level
define synthesize
	mkdir -p $(BUILD)/$(1)/logs
	SYNTH_TOP=$(1) SYNTH_FILES="$(call rtl_files,$(1))" SYNTH_SDC=$(SDC_$(1)) SYNTH_MARGIN="$(SYNTH_MARGIN_$(1))" SYNTH_OUT=$(BUILD)/$(1) \
	SYNTH_MACROS="$(MACROS_$(1))" \
	SYNTH_BLOCKS="$(foreach block,$(BLOCKS_$(1)),$(block):$(BUILD)/$(block)/views/$(block)_slow.lib:$(BUILD)/$(block)/views/$(block).lef)" \
	KIT_DIR=$(KIT) THREADS=$(THREADS) \
	$(SYNTH_TOOL) tools/synth.tcl > $(BUILD)/$(1)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	grep -E "FLOW-04[0-6]" $(BUILD)/$(1)/logs/synth.log || true
	cat $(BUILD)/$(1)/counts.txt
endef

# $(1) level, $(2) stage, $(3) corner
layout_env = LEVEL=$(1) STAGE=$(2) CORNER=$(or $(3),slow) BUILD_DIR=$(BUILD) KIT_DIR=$(KIT) \
	SDC=$(SDC_$(1)) SHIFT_SDC=$(SHIFT_SDC_$(1)) MACROS="$(MACROS_$(1))" BLOCKS="$(BLOCKS_$(1))" FLOW_HOOKS=tools/hooks

layout = mkdir -p $(BUILD)/$(1)/logs && $(layout_env) \
	$(PNR_TOOL) -exit -no_splash -threads $(if $(3),$(VIEW_THREADS),$(THREADS)) \
	-log $(BUILD)/$(1)/logs/$(2)$(if $(3),_$(3)).log flow/$(2).tcl > /dev/null \
	|| { tail -30 $(BUILD)/$(1)/logs/$(2)$(if $(3),_$(3)).log; exit 1; }

# functional ECO of the top
# $(1) level: the stage runs on a copy of the frozen database in ECO_BUILD
functional_eco = mkdir -p $(ECO_BUILD)/$(1)/logs && LEVEL=$(1) STAGE=eco CORNER=slow BUILD_DIR=$(ECO_BUILD) KIT_DIR=$(KIT) \
	SDC=$(SDC_$(1)) SHIFT_SDC=$(SHIFT_SDC_$(1)) MACROS="$(MACROS_$(1))" BLOCKS="$(BLOCKS_$(1))" FLOW_HOOKS=tools/hooks \
	ECO_PLAN=$(ECO_BUILD)/$(1)/plan.txt ECO_PREFIX=$(ECO_PREFIX) ECO_START=$(BUILD)/$(1)/final.odb \
	$(PNR_TOOL) -exit -no_splash -threads $(THREADS) -log $(ECO_BUILD)/$(1)/logs/functional_eco.log flow/functional_eco.tcl > /dev/null \
	|| { tail -30 $(ECO_BUILD)/$(1)/logs/functional_eco.log; exit 1; }

# the changed cones mapped onto the spare gates' masters
eco_map = KIT_DIR=$(KIT) ECO_SPARES="$(2)" ECO_CONE=$(1)/cone.v ECO_MAPPED=$(1)/mapped.v \
	$(SYNTH_TOOL) tools/eco_map.tcl > $(1)/map.log 2>&1 || { tail -20 $(1)/map.log; exit 1; }

# The checker and the picture read DEF, because openroad can't read the
# placer's own database.
check_floorplan = $(layout_env) $(PICTURE_TOOL) -exit -no_splash -threads 1 scripts/check_floorplan.tcl

define picture
	mkdir -p $(BUILD)/$(1)/logs
	$(layout_env) QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_splash -threads 1 \
		flow/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/picture.log; exit 1; }
endef

.PHONY: tool-versions
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) -version
	@$(PICTURE_TOOL) -version
	@$(EQUIV_TOOL) --version

include tools/equiv.mk
include tools/sim.mk
