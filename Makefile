SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

BUILD := build
KIT := $(BUILD)/kit
THREADS ?= 8
SIGNOFF_JOBS ?= 8
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

PART := azi_part
TOP := azi_top

# kit SRAMs used at each level
MACROS_azi_part := RM_IHPSG13_1P_256x48_c2_bm_bist
MACROS_azi_top := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# hardened blocks at each level
BLOCKS_azi_part :=
BLOCKS_azi_top := $(PART)

# sources from the design description, else every RTL file with the package first
# DESIGN_<level> names another design description, such as a release's
rtl_files = $(if $(wildcard $(or $(DESIGN_$(1)),designs/$(1).json)),$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(or $(DESIGN_$(1)),designs/$(1).json)),rtl/azi_pkg.sv $(filter-out rtl/azi_pkg.sv,$(wildcard rtl/*.sv)))

# constraints of the functional and the shift mode, and every file they read
SDC_azi_part ?= constraints/azi_part.func.sdc
SDC_azi_top ?= constraints/azi_top.func.sdc
SHIFT_SDC_azi_part ?= constraints/azi_part.shift.sdc
SHIFT_SDC_azi_top ?= constraints/azi_top.shift.sdc
# extra constraints that synthesis alone reads after the functional ones
SYNTH_MARGIN_azi_top ?= constraints/azi_top.synth_margin.sdc
constraint_files = $(SDC_$(1)) $(SHIFT_SDC_$(1)) $(wildcard constraints/$(1).*.tcl)

# settings: the generic ones, the design's outline and the level's own
settings_files = flow/settings.tcl flow/design.tcl flow/$(1)/settings.tcl

CORNERS := slow typ fast

# database that the partition views are written from: final, the routed one,
# or place for early views before the partition routes
VIEWS_FROM ?= final
export VIEW_SOURCE = $(VIEWS_FROM)

include tools/tools.mk

.PHONY: all kit synth-part floorplan-part place-part views-part synth-top floorplan-top place-top views-top \
	cts-part global-route-part route-part eco-part final-part gds-part layout-part signoff-layout-part \
	cts-top global-route-top route-top eco-top final-top gds-top \
	flow check-floorplan check-routed check-floorplan-fault check-antenna-lef picture picture-routed early function ci clean FORCE

all: flow

# content stamps
# A stamp file is rewritten only when the hash of its inputs changes, so a
# stage reruns on new content and not on a newer date.
define hash_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# kit set-up
KIT_FILES := $(KIT)/views.tcl $(KIT)/dont_use.txt $(KIT)/clock_cells.txt $(KIT)/hold_cells.txt $(KIT)/layer_rc.tcl \
	$(KIT)/layers_$(PART).tcl $(KIT)/layers_$(TOP).tcl $(KIT)/tracks_$(PART).tcl $(KIT)/tracks_$(TOP).tcl

kit: $(KIT)/kit.done

$(KIT)/kit.hash: flow/kit/views.tcl flow/kit/cells.tcl flow/kit/layers.tcl FORCE
	$(hash_stamp)

$(KIT)/kit.done: $(KIT)/kit.hash
	tclsh flow/kit/views.tcl $(KIT)
	tclsh flow/kit/cells.tcl $(KIT)
	tclsh flow/kit/layers.tcl $(KIT)
	touch $@

$(KIT_FILES) $(KIT)/extraction_rc.tcl: $(KIT)/kit.done

# stages of one level
# $(1) level
define level_rules
$(BUILD)/$(1)/synth.hash: $(call rtl_files,$(1)) $(call constraint_files,$(1)) $(SYNTH_MARGIN_$(1)) tools/synth.tcl $(KIT)/views.tcl $(KIT)/dont_use.txt $(KIT)/layer_rc.tcl \
		$(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/views/$(block).lef $(BUILD)/$(block)/views/$(block)_slow.lib) FORCE
	$$(hash_stamp)

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.hash
	$$(call synthesize,$(1))

$(BUILD)/$(1)/floorplan.hash: $(BUILD)/$(1)/synth.v $(call constraint_files,$(1)) flow/load.tcl flow/floorplan.tcl flow/$(1)/floorplan.tcl \
		flow/$(1)/pdn.tcl flow/scan_swap.tcl flow/sram_capture.tcl $(call settings_files,$(1)) $(FLOW_HOOK_FILES) $(KIT_FILES) \
		$(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/views/$(block).lef $(BUILD)/$(block)/views/$(block)_slow.lib) FORCE
	$$(hash_stamp)

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.hash
	$$(call layout,$(1),floorplan)

$(BUILD)/$(1)/place.hash: $(BUILD)/$(1)/floorplan.odb flow/load.tcl flow/place.tcl $(call settings_files,$(1)) flow/spares.tcl flow/scan_stitch.tcl flow/sram_capture.tcl $(FLOW_HOOK_FILES) $(call constraint_files,$(1)) FORCE
	$$(hash_stamp)

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.hash
	$$(call layout,$(1),place)

$(BUILD)/$(1)/place.def: $(BUILD)/$(1)/place.odb

$(BUILD)/$(1)/views.hash: $(BUILD)/$(1)/$(VIEWS_FROM).odb $(if $(filter final,$(VIEWS_FROM)),$(foreach corner,$(CORNERS),$(BUILD)/$(1)/final_$(corner).spef)) \
		flow/load.tcl flow/views.tcl $(call constraint_files,$(1)) FORCE
	$$(hash_stamp)

# one corner a session, so that no view takes another corner's delays
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/views.hash
	status=0; pids=""; \
	$$(foreach corner,$(CORNERS),{ $$(call layout,$(1),views,$$(corner)); } & pids="$$$$pids $$$$!";) \
	for pid in $$$$pids; do wait $$$$pid || status=1; done; exit $$$$status
	$$(foreach corner,$(CORNERS),test -s $(BUILD)/$(1)/views/$(1)_$$(corner).lib &&) test -s $$@

$(foreach corner,$(CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib): $(BUILD)/$(1)/views/$(1).lef

# timing views of the shift mode, from the shift constraints, with the
# blocks' shift views
$(BUILD)/$(1)/views_shift.hash: $(BUILD)/$(1)/$(VIEWS_FROM).odb $(if $(filter final,$(VIEWS_FROM)),$(foreach corner,$(CORNERS),$(BUILD)/$(1)/final_$(corner).spef)) \
		flow/load.tcl flow/views.tcl $(SHIFT_SDC_$(1)) $(wildcard constraints/$(1).*.tcl) \
		$(foreach block,$(BLOCKS_$(1)),$(call shift_views,$(block))) FORCE
	$$(hash_stamp)

$(BUILD)/$(1)/views/$(1)_shift_slow.lib: $(BUILD)/$(1)/views_shift.hash
	status=0; pids=""; \
	$$(foreach corner,$(CORNERS),{ $$(call shift_view_session,$(1),$$(corner)); } & pids="$$$$pids $$$$!";) \
	for pid in $$$$pids; do wait $$$$pid || status=1; done; exit $$$$status
	$$(foreach file,$(call shift_views,$(1)),test -s $$(file) &&) true

$(filter-out %_slow.lib,$(call shift_views,$(1))): $(BUILD)/$(1)/views/$(1)_shift_slow.lib
endef

shift_views = $(foreach corner,$(CORNERS),$(BUILD)/$(1)/views/$(1)_shift_$(corner).lib)

# $(1) level, $(2) corner
shift_view_session = mkdir -p $(BUILD)/$(1)/logs && LEVEL=$(1) STAGE=views CORNER=$(2) VIEW_MODE=shift BUILD_DIR=$(BUILD) KIT_DIR=$(KIT) \
	SDC=$(SHIFT_SDC_$(1)) MACROS="$(MACROS_$(1))" BLOCKS="$(BLOCKS_$(1))" \
	$(PNR_TOOL) -exit -no_splash -threads $(VIEW_THREADS) -log $(BUILD)/$(1)/logs/views_shift_$(2).log flow/views.tcl > /dev/null \
	|| { tail -30 $(BUILD)/$(1)/logs/views_shift_$(2).log; exit 1; }

# timing views of the hardened blocks at every corner, in both modes
block_views = $(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/views/$(block).lef \
	$(foreach corner,$(CORNERS),$(BUILD)/$(block)/views/$(block)_$(corner).lib) $(call shift_views,$(block)))

# stages after placement
# $(1) level
define route_rules
$(BUILD)/$(1)/cts.hash: $(BUILD)/$(1)/place.odb flow/load.tcl flow/cts.tcl $(call settings_files,$(1)) $(KIT)/clock_cells.txt $(FLOW_HOOK_FILES) $(call constraint_files,$(1)) \
		$(call block_views,$(1)) FORCE
	$$(hash_stamp)

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.hash
	$$(call layout,$(1),cts)

$(BUILD)/$(1)/global_route.hash: $(BUILD)/$(1)/cts.odb flow/load.tcl flow/global_route.tcl $(call settings_files,$(1)) $(FLOW_HOOK_FILES) $(call constraint_files,$(1)) \
		$(call block_views,$(1)) FORCE
	$$(hash_stamp)

$(BUILD)/$(1)/global_route.odb: $(BUILD)/$(1)/global_route.hash
	$$(call layout,$(1),global_route)

$(BUILD)/$(1)/route.hash: $(BUILD)/$(1)/global_route.odb flow/load.tcl flow/route.tcl $(call settings_files,$(1)) $(FLOW_HOOK_FILES) $(call constraint_files,$(1)) \
		$(call block_views,$(1)) FORCE
	$$(hash_stamp)

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.hash
	$$(call layout,$(1),route)

$(BUILD)/$(1)/eco.hash: $(BUILD)/$(1)/route.odb flow/load.tcl flow/eco.tcl $(call settings_files,$(1)) flow/extract.tcl $(KIT)/extraction_rc.tcl $(FLOW_HOOK_FILES) $(call constraint_files,$(1)) \
		$(call block_views,$(1)) FORCE
	$$(hash_stamp)

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.hash
	$$(call layout,$(1),eco)

$(BUILD)/$(1)/finish.hash: $(BUILD)/$(1)/eco.odb flow/load.tcl flow/finish.tcl $(call settings_files,$(1)) flow/extract.tcl $(KIT)/extraction_rc.tcl $(FLOW_HOOK_FILES) $(call constraint_files,$(1)) \
		$(call block_views,$(1)) FORCE
	$$(hash_stamp)

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/finish.hash
	$$(call layout,$(1),finish)

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(foreach corner,$(CORNERS),$(BUILD)/$(1)/final_$(corner).spef): $(BUILD)/$(1)/final.odb

$(BUILD)/$(1)/gds.hash: $(BUILD)/$(1)/final.def flow/gds.py $(KIT)/views.tcl \
		$(foreach block,$(BLOCKS_$(1)),$(BUILD)/$(block)/views/$(block).lef $(BUILD)/$(block)/final.gds) FORCE
	$$(hash_stamp)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.hash
	python3 flow/gds.py --def $(BUILD)/$(1)/final.def --views $(KIT)/views.tcl --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
		--macros "$(MACROS_$(1))" $(foreach block,$(BLOCKS_$(1)),--block $(block):$(BUILD)/$(block)/views/$(block).lef:$(BUILD)/$(block)/final.gds) \
		--top $(1) --out $$@
endef

$(eval $(call level_rules,$(PART)))
$(eval $(call level_rules,$(TOP)))
$(eval $(call route_rules,$(PART)))
$(eval $(call route_rules,$(TOP)))

synth-part: $(BUILD)/$(PART)/synth.v
floorplan-part: $(BUILD)/$(PART)/floorplan.odb
place-part: $(BUILD)/$(PART)/place.odb
views-part: $(BUILD)/$(PART)/views/$(PART).lef $(BUILD)/$(PART)/views/$(PART)_shift_slow.lib

# the top's abstract and timing views, for the chip that instantiates it
views-top: $(BUILD)/$(TOP)/views/$(TOP).lef $(BUILD)/$(TOP)/views/$(TOP)_shift_slow.lib
synth-top: $(BUILD)/$(TOP)/synth.v
floorplan-top: $(BUILD)/$(TOP)/floorplan.odb
place-top: $(BUILD)/$(TOP)/place.odb

flow: gds-part views-part gds-top views-top

cts-part: $(BUILD)/$(PART)/cts.odb
global-route-part: $(BUILD)/$(PART)/global_route.odb
route-part: $(BUILD)/$(PART)/route.odb
eco-part: $(BUILD)/$(PART)/eco.odb
final-part: $(BUILD)/$(PART)/final.odb
gds-part: $(BUILD)/$(PART)/final.gds
cts-top: $(BUILD)/$(TOP)/cts.odb
global-route-top: $(BUILD)/$(TOP)/global_route.odb
route-top: $(BUILD)/$(TOP)/route.odb
eco-top: $(BUILD)/$(TOP)/eco.odb
final-top: $(BUILD)/$(TOP)/final.odb
gds-top: $(BUILD)/$(TOP)/final.gds

# functional ECO of the top
# The base database is rebuilt by the rules above and stays as it is.
# The patches in eco/ are applied to a copy of rtl/ and model/, the copy is
# synthesized as the new reference, and the changed cones are connected from
# spare gates in a copy of the routed top. Everything of the ECO lies in
# ECO_BUILD, with the partition and the top's earlier stages linked from the
# base build, so that the rules above, run with BUILD=$(ECO_BUILD), write its
# final views, GDS and checks. A change brings its patches, its design
# description (the patched copy's files and the bench runs), its sign-off
# configuration and the instances that it touches.
ECO_BUILD := $(BUILD)/eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard eco/*.patch)
ECO_DESIGN ?= designs/$(TOP)_eco.json
ECO_PREFIX ?= eco_
ECO_SCOPE ?=
ECO_SPARE_KINDS := inverter nand nor mux aoi oai buffer
ECO_LINKED := place.odb place.def cts.odb global_route.odb route.odb
eco_spare_masters = $(shell python3 -c 'import re,sys; block = re.search(r"set spare_group \{(.*?)\}", open(sys.argv[1]).read(), re.S).group(1).split(); \
	kinds = dict(zip(block[0::3], block[1::3])); print(" ".join(kinds[kind] for kind in sys.argv[2:]))' flow/settings.tcl $(ECO_SPARE_KINDS))
eco_liberty = $(shell sed -n 's/^set cell_lib(slow) //p' $(KIT)/views.tcl) \
	$(foreach macro,$(MACROS_$(TOP)),$(shell sed -n 's/^set macro_lib($(macro),slow) //p' $(KIT)/views.tcl)) \
	$(foreach block,$(BLOCKS_$(TOP)),$(BUILD)/$(block)/views/$(block)_slow.lib)

# the rules above on the ECO's build folder, taking release 1.1's partition
# and the ECO's database as built
eco_make = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) KIT=$(KIT) DESIGN_$(TOP)=$(ECO_DESIGN) \
	-o $(KIT)/kit.done -o $(ECO_BUILD)/$(TOP)/eco.odb $(foreach file,$(ECO_LINKED),-o $(ECO_BUILD)/$(TOP)/$(file)) \
	$(foreach file,floorplan.odb place.odb place.def final.odb final.gds views/$(PART).lef views/$(PART)_shift_slow.lib,-o $(ECO_BUILD)/$(PART)/$(file))

# the project's checks on the ECO's layout, against its own sign-off run
eco_checks = $(eco_make) -o $(ECO_BUILD)/$(TOP)/final.odb SIGNOFF_OUT_$(TOP)=$(SIGNOFF_OUT_$(TOP)_eco) \
	SIGNOFF_OUT_$(PART)=$(SIGNOFF_OUT_$(PART))

.PHONY: eco eco-synth eco-plan eco-stage eco-report
$(ECO_BUILD)/src.hash: $(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard model/*.py) FORCE
	$(hash_stamp)

$(ECO_SOURCES)/patched: $(ECO_BUILD)/src.hash
	test -n "$(ECO_PATCHES)" || { echo "eco: no functional change in eco/"; exit 1; }
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl model $(ECO_SOURCES)/
	$(foreach patch,$(ECO_PATCHES),patch -d $(ECO_SOURCES) -p1 -s --no-backup-if-mismatch < $(patch) &&) true
	touch $@

$(ECO_BUILD)/links: $(BUILD)/$(TOP)/final.odb $(BUILD)/$(PART)/final.gds $(BUILD)/$(PART)/views/$(PART).lef
	mkdir -p $(ECO_BUILD)/$(TOP)
	ln -sfn ../$(PART) $(ECO_BUILD)/$(PART)
	$(foreach file,$(filter-out route.odb,$(ECO_LINKED)),ln -sfn ../../$(TOP)/$(file) $(ECO_BUILD)/$(TOP)/$(file) &&) true
	# the ECO stage reads its start as the route stage's database
	ln -sfn ../../$(TOP)/final.odb $(ECO_BUILD)/$(TOP)/route.odb
	touch $@

# the sub-make decides by content whether the copy is synthesized again
$(ECO_BUILD)/$(TOP)/synth.v: $(ECO_SOURCES)/patched $(ECO_BUILD)/links FORCE
	$(eco_make) $@

eco-synth: $(ECO_BUILD)/$(TOP)/synth.v

$(ECO_BUILD)/$(TOP)/plan.hash: $(ECO_BUILD)/$(TOP)/synth.v $(BUILD)/$(TOP)/synth.v scripts/eco_derive.py tools/eco_map.tcl flow/settings.tcl $(KIT)/views.tcl FORCE
	$(hash_stamp)

$(ECO_BUILD)/$(TOP)/plan.txt: $(ECO_BUILD)/$(TOP)/plan.hash
	rm -rf $(ECO_BUILD)/$(TOP)/derive
	mkdir -p $(ECO_BUILD)/$(TOP)/derive
	python3 scripts/eco_derive.py cone --old $(BUILD)/$(TOP)/synth.v --new $(ECO_BUILD)/$(TOP)/synth.v \
		$(foreach file,$(eco_liberty),--liberty $(file)) $(foreach scope,$(ECO_SCOPE),--scope $(scope)) \
		--work $(ECO_BUILD)/$(TOP)/derive/proofs --out-verilog $(ECO_BUILD)/$(TOP)/derive/cone.v \
		--out-leaves $(ECO_BUILD)/$(TOP)/derive/leaves.txt | tee $(ECO_BUILD)/$(TOP)/derive/derive.log
	$(call eco_map,$(ECO_BUILD)/$(TOP)/derive,$(eco_spare_masters))
	python3 scripts/eco_derive.py plan --mapped $(ECO_BUILD)/$(TOP)/derive/mapped.v --leaves $(ECO_BUILD)/$(TOP)/derive/leaves.txt \
		$(foreach file,$(eco_liberty),--liberty $(file)) $(foreach master,$(eco_spare_masters),--spare $(master)) --out $@

eco-plan: $(ECO_BUILD)/$(TOP)/plan.txt

$(ECO_BUILD)/$(TOP)/functional_eco.hash: $(ECO_BUILD)/$(TOP)/plan.txt $(BUILD)/$(TOP)/final.odb flow/load.tcl flow/functional_eco.tcl \
		flow/extract.tcl $(KIT)/extraction_rc.tcl $(call settings_files,$(TOP)) $(call constraint_files,$(TOP)) $(call block_views,$(TOP)) FORCE
	$(hash_stamp)

$(ECO_BUILD)/$(TOP)/eco.odb: $(ECO_BUILD)/$(TOP)/functional_eco.hash $(ECO_BUILD)/links
	$(call functional_eco,$(TOP))

eco-stage: $(ECO_BUILD)/$(TOP)/eco.odb

# the ECO's final database, GDS and views
eco: eco-stage
	$(eco_make) $(ECO_BUILD)/$(TOP)/final.gds $(ECO_BUILD)/$(TOP)/views/$(TOP).lef $(ECO_BUILD)/$(TOP)/views/$(TOP)_shift_slow.lib

# The ECO's figures: sign-off's frozen figures and slack from its run of the
# ECO's layout, the stage's own record, and the GDS layers of the top that
# differ from release 1.1. The layer comparison must fail once on a copy with
# one cell moved.
ECO_REPORT_DIR := $(ECO_BUILD)/report
GDS_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
mask_diff = python3 scripts/mask_diff.py --before $(BUILD)/$(TOP)/final.gds --after $(1) --top $(TOP) --map $(GDS_MAP) --out $(2)

eco-report: scripts/mask_diff.py scripts/eco_report.py tests/cases/mask_diff_moved_cell.py
	rm -rf $(ECO_REPORT_DIR)
	mkdir -p $(ECO_REPORT_DIR)
	$(call mask_diff,$(ECO_BUILD)/$(TOP)/final.gds,$(ECO_REPORT_DIR)/layers.txt)
	python3 tests/cases/mask_diff_moved_cell.py $(ECO_BUILD)/$(TOP)/final.gds $(ECO_REPORT_DIR)/moved_cell.gds $(TOP)
	if $(call mask_diff,$(ECO_REPORT_DIR)/moved_cell.gds,$(ECO_REPORT_DIR)/moved_cell.txt) > /dev/null; then \
		echo "eco-report: the layer comparison passed a GDS with a cell moved"; exit 1; fi
	rm $(ECO_REPORT_DIR)/moved_cell.gds
	grep "^instances differ: sg13g2_" $(ECO_REPORT_DIR)/moved_cell.txt
	python3 scripts/eco_report.py --signoff $(SIGNOFF_OUT_$(TOP)_eco)/report.json --def $(ECO_BUILD)/$(TOP)/final.def \
		--base $(SIGNOFF_OUT_$(TOP))/report.json --base-def $(BUILD)/$(TOP)/final.def --stage $(ECO_BUILD)/$(TOP)/functional_eco.txt --layers $(ECO_REPORT_DIR)/layers.txt | tee $(ECO_REPORT_DIR)/summary.txt

# the routed partition and its views
layout-part: gds-part views-part

# sign-off's layout and constraint checks on the routed partition
signoff-layout-part: $(BUILD)/$(PART)/final.def $(BUILD)/$(PART)/final.gds
	signoff run signoff/$(PART).toml -j $(SIGNOFF_JOBS) \
		--only slack,electrical,routing,antenna,placement,macros,grid,constrained,sdc,exceptions \
		--out $(BUILD)/ci/$(PART)-layout

# The flow's slack gate, run again on the finished top, must stop on a
# shift-mode hold miss: the fault's constraints let the scan inputs change
# 2 ns before the clock edge at the port.
check-slack-gate-fault: $(BUILD)/$(TOP)/final.odb tests/cases/shift_hold_fault.sed flow/gate.tcl flow/slack_gate.tcl
	mkdir -p $(BUILD)/ci
	$(call layout,$(TOP),gate)
	sed -f tests/cases/shift_hold_fault.sed $(SHIFT_SDC_$(TOP)) > $(BUILD)/ci/$(TOP).shift_hold_fault.sdc
	! cmp -s $(SHIFT_SDC_$(TOP)) $(BUILD)/ci/$(TOP).shift_hold_fault.sdc
	if $(call layout_env,$(TOP),gate) SHIFT_SDC=$(BUILD)/ci/$(TOP).shift_hold_fault.sdc \
		$(PNR_TOOL) -exit -no_splash -threads $(THREADS) -log $(BUILD)/$(TOP)/logs/gate_fault.log flow/gate.tcl > /dev/null; then \
		echo "the slack gate passed a top that misses shift-mode hold"; exit 1; fi
	grep -q "slack gate $(TOP) func: .*worst hold slack 0\.[0-9]* ns" $(BUILD)/$(TOP)/logs/gate_fault.log
	grep "slack gate $(TOP) shift: .*worst hold slack -[0-9.]* ns" $(BUILD)/$(TOP)/logs/gate_fault.log
	grep -q "negative slack on $(TOP) that signoff/pending does not list" $(BUILD)/$(TOP)/logs/gate_fault.log

# floorplan and scan targets of the placed levels
check-floorplan: $(BUILD)/$(PART)/place.def $(BUILD)/$(TOP)/place.def
	$(call check_floorplan,$(PART))
	$(call check_floorplan,$(TOP))

# the same targets on the routed levels, with the tree, repair and fill in
check-routed: $(BUILD)/$(PART)/final.def $(BUILD)/$(TOP)/final.def
	CHECK_DEF=$(BUILD)/$(PART)/final.def $(call check_floorplan,$(PART))
	CHECK_DEF=$(BUILD)/$(TOP)/final.def CHECK_USED_SPARES=$(wildcard $(BUILD)/$(TOP)/functional_eco.txt) $(call check_floorplan,$(TOP))

# The checker must refuse a placed partition whose first MX bank is turned to
# R0, one that has lost the spare groups of two tile columns, and a placed top
# widened to 1.334:1.
check-floorplan-fault: $(BUILD)/$(PART)/place.def $(BUILD)/$(TOP)/place.def
	mkdir -p $(BUILD)/ci
	sed -f tests/cases/floorplan_flipped_bank.sed $< > $(BUILD)/ci/floorplan_flipped_bank.def
	if CHECK_DEF=$(BUILD)/ci/floorplan_flipped_bank.def $(call check_floorplan,$(PART)); then \
		echo "check_floorplan passed a flipped bank"; exit 1; fi
	sed -f tests/cases/spare_groups_lost.sed $< > $(BUILD)/ci/spare_groups_lost.def
	CHECK_DEF=$(BUILD)/ci/spare_groups_lost.def $(call check_floorplan,$(PART)) > $(BUILD)/ci/spare_groups_lost.log || true
	grep -q "^FAIL .* a logic cell beyond" $(BUILD)/ci/spare_groups_lost.log || { echo "check_floorplan passed a partition without the spare groups of two tile columns"; exit 1; }
	sed -f tests/cases/floorplan_wide_die.sed $(BUILD)/$(TOP)/place.def > $(BUILD)/ci/floorplan_wide_die.def
	CHECK_DEF=$(BUILD)/ci/floorplan_wide_die.def $(call check_floorplan,$(TOP)) > $(BUILD)/ci/floorplan_wide_die.log || true
	grep -q "^FAIL .*aspect ratio" $(BUILD)/ci/floorplan_wide_die.log || { echo "check_floorplan passed a top of 1.334:1"; exit 1; }
	@echo "check-floorplan-fault: the flipped bank, the lost spare groups and the wide die all fail the check"

# antenna values of the partition abstract
# The check recomputes them from the routed netlist and DEF, then runs once
# more on a copy with one gate area changed, where it must fail.
ANTENNA_DIR ?= $(BUILD)/ci/antenna
antenna_check = python3 scripts/check_antenna_lef.py --lef $(1) --netlist $(BUILD)/$(PART)/final.v --def $(BUILD)/$(PART)/final.def \
	--views $(KIT)/views.tcl --macros "$(MACROS_$(PART))" --top $(PART)

.PHONY: check-antenna-lef
check-antenna-lef: $(BUILD)/$(PART)/views/$(PART).lef $(BUILD)/$(PART)/final.v $(BUILD)/$(PART)/final.def $(KIT)/views.tcl \
		scripts/check_antenna_lef.py tests/cases/antenna_lef_wrong_value.sed
	mkdir -p $(ANTENNA_DIR)
	$(call antenna_check,$<) > $(ANTENNA_DIR)/check.txt || { grep -v "^ok" $(ANTENNA_DIR)/check.txt | tail -20; exit 1; }
	tail -1 $(ANTENNA_DIR)/check.txt
	sed -f tests/cases/antenna_lef_wrong_value.sed $< > $(ANTENNA_DIR)/wrong_value.lef
	! cmp -s $< $(ANTENNA_DIR)/wrong_value.lef || { echo "check-antenna-lef: the changed value matched nothing"; exit 1; }
	if $(call antenna_check,$(ANTENNA_DIR)/wrong_value.lef) > $(ANTENNA_DIR)/wrong_value.txt; then \
		echo "check-antenna-lef: the check passed a changed gate area"; exit 1; fi
	grep "^FAIL lb_valid gate area" $(ANTENNA_DIR)/wrong_value.txt
	@echo "check-antenna-lef: the abstract's antenna values match the routed partition, and the changed one fails"

# layout pictures, committed under runs/
picture: runs/$(PART)_placed.png runs/$(TOP)_placed.png

runs/%_placed.png: $(BUILD)/%/place.def flow/picture.tcl
	$(call picture,$*)

# the routed top, with its clock tree, repair and fill
picture-routed: runs/$(TOP)_routed.png

runs/%_routed.png: export PICTURE_STAGE = final
runs/%_routed.png: $(BUILD)/%/final.def flow/picture.tcl
	$(call picture,$*)

# sign-off's early checks on the placed DEF of each level
early: $(BUILD)/$(PART)/place.def $(BUILD)/$(TOP)/place.def
	signoff run -j $(SIGNOFF_JOBS) signoff/$(PART).toml --early $(BUILD)/$(PART)/place.def --out $(BUILD)/ci/$(PART)-early
	signoff run -j $(SIGNOFF_JOBS) signoff/$(TOP).toml --early $(BUILD)/$(TOP)/place.def --out $(BUILD)/ci/$(TOP)-early

function:
	signoff run -j $(SIGNOFF_JOBS) signoff/$(PART).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/$(PART)-function
	signoff run -j $(SIGNOFF_JOBS) signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/$(TOP)-function

ci: function flow early check-floorplan check-floorplan-fault check-slack-gate-fault check-routed check-antenna-lef signoff-layout-part equiv scan-sim xprop-sim broadcast-stages

clean:
	rm -rf $(BUILD)/$(PART) $(BUILD)/$(TOP) $(BUILD)/ci $(KIT)

FORCE:

# flat timing of the top with the partitions as netlists
# FLAT_SOURCE_<level> = signoff takes that level's netlist and its extraction
# of each corner from a sign-off run's output folder, in place of the flow's
# own single extraction. FLAT_REPORT_ONLY = 1 keeps a missed limit from
# failing the target, but a figure that cannot be computed still fails it.
FLAT_DIR := $(BUILD)/flat
FLAT_THREADS ?= 3
FLAT_REPORT_ONLY ?= 0
FLAT_SOURCE_azi_part ?= flow
FLAT_SOURCE_azi_top ?= flow
SIGNOFF_OUT_azi_part ?= $(BUILD)/signoff/azi_part
SIGNOFF_OUT_azi_top ?= $(BUILD)/signoff/azi_top
SIGNOFF_OUT_azi_top_eco ?= $(BUILD)/signoff/azi_top_eco
FLAT_SPEF_slow := slow_1p08V_125C
FLAT_SPEF_fast := fast_1p32V_m40C
FLAT_MODES := func shift
FLAT_CORNERS := slow fast

flat_signoff = $(filter signoff,$(FLAT_SOURCE_$(1)))
flat_netlist = $(if $(call flat_signoff,$(1)),$(SIGNOFF_OUT_$(1))/layout/final.v,$(BUILD)/$(1)/final.v)
flat_spef = $(if $(call flat_signoff,$(1)),$(SIGNOFF_OUT_$(1))/parasitics/$(FLAT_SPEF_$(2)).spef,$(BUILD)/$(1)/final_$(2).spef)

# $(1) mode, $(2) corner
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORT_DIR=$(FLAT_DIR)/$(1)_$(2) KIT_DIR=$(KIT) MACROS="$(MACROS_$(TOP))" \
	FLAT_PART_NETLIST=$(call flat_netlist,$(PART)) FLAT_PART_SPEF=$(call flat_spef,$(PART),$(2)) \
	FLAT_TOP_NETLIST=$(call flat_netlist,$(TOP)) FLAT_TOP_SPEF=$(call flat_spef,$(TOP),$(2)) \
	FLAT_SDC=constraints/$(TOP).$(1).sdc \
	$(PNR_TOOL) -exit -no_splash -threads $(FLAT_THREADS) -log $(FLAT_DIR)/$(1)_$(2).log scripts/flat_timing.tcl > /dev/null \
	|| { grep -h "^FLAT\|rror" $(FLAT_DIR)/$(1)_$(2).log | tail -20; exit 1; }

.PHONY: flat-timing
flat-timing: scripts/flat_timing.tcl scripts/open_outputs.tcl $(KIT)/views.tcl $(call flat_netlist,$(PART)) $(call flat_netlist,$(TOP)) \
		$(foreach corner,$(FLAT_CORNERS),$(call flat_spef,$(PART),$(corner)) $(call flat_spef,$(TOP),$(corner)))
	mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/summary.txt
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner));))
	grep -h "^FLAT " $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)_$(corner).log)) > $(FLAT_DIR)/summary.txt
	@grep "result=FAIL" $(FLAT_DIR)/summary.txt || echo "flat timing: every limit met"
	@if [ "$(FLAT_REPORT_ONLY)" != 1 ] && grep -q "result=FAIL" $(FLAT_DIR)/summary.txt; then \
		echo "flat timing: limits missed, see $(FLAT_DIR)/summary.txt"; exit 1; fi

# equivalence of the routed netlists to the RTL
# The top is compared with the partitions and SRAMs as boxes at their pins,
# since the partition is proved at its own level. The chains are stitched in
# the layout and scan_out is tied low in the RTL, so scan_out is left out on
# both sides and scan_en is held low.
EQUIV_HELD := scan_en=0
EQUIV_REMOVED := scan_out
EQUIV_NETLIST_$(PART) ?= $(BUILD)/$(PART)/final.v
EQUIV_NETLIST_$(TOP) ?= $(BUILD)/$(TOP)/final.v

.PHONY: equiv equiv-top
equiv: $(EQUIV_NETLIST_$(PART)) $(EQUIV_NETLIST_$(TOP)) $(call rtl_files,$(PART)) $(call rtl_files,$(TOP)) $(KIT)/views.tcl
	$(call equivalence,$(PART),$(EQUIV_NETLIST_$(PART)),$(PART))
	$(call equivalence,$(TOP),$(EQUIV_NETLIST_$(TOP)),$(TOP))
	mkdir -p $(EQUIV_DIR)/faults
	$(call equivalence_fault_netlist,$(EQUIV_NETLIST_$(PART)),$(EQUIV_DIR)/faults/$(PART).v)
	$(call equivalence,$(PART),$(EQUIV_DIR)/faults/$(PART).v,$(PART)_fault)
	$(call equivalence_passed,$(PART))
	$(call equivalence_passed,$(TOP))
	$(call equivalence_failed,$(PART)_fault) || { echo "equivalence passed a partition netlist with one gate changed"; exit 1; }
	@echo "equiv: both routed netlists are proved equal to the RTL, and the changed gate is found"

# the top alone, for an ECO's build folder
equiv-top:
	$(call equivalence,$(TOP),$(EQUIV_NETLIST_$(TOP)),$(TOP))
	$(call equivalence_passed,$(TOP))

# proofs that mutants of the partition change no port
# Each proof compares the RTL with a copy that carries one mutant, from a
# patch in tests/cases, at the partition's ports and line-bank pins from a
# start of zeros, with scan_en low. Each clock gate's enable stuck at 1 must
# be proved equal, and so must the lost resets of u_mac.weight_q and of
# u_fetch.word_q and first_word_q, which survive the benches; the last two
# under the interface's rules for weights and result data, and the last over
# more cycles, since its old words meet a command's weights only after the
# fetch. The lost reset of wt_valid_q must be found to differ.
PROOF_DIR := $(BUILD)/mutant-proof
PROOF_LIMIT_S ?= 900
PROOF_JOBS ?= 4

# name:patch:top:cycles of the induction
PROOFS := lb_gate:mutant_lb_gate_open.patch:azi_part_function_mode:3 \
	tap_pri_gate:mutant_tap_pri_gate_open.patch:azi_part_function_mode:3 \
	wt_data_gate:mutant_wt_data_gate_open.patch:azi_part_function_mode:3 \
	word_gate:mutant_word_gate_open.patch:azi_part_function_mode:3 \
	first_word_gate:mutant_first_word_gate_open.patch:azi_part_function_mode:3 \
	input_gate:mutant_input_gate_open.patch:azi_part_function_mode:3 \
	product_gate:mutant_product_gate_open.patch:azi_part_function_mode:3 \
	group_gate:mutant_group_gate_open.patch:azi_part_function_mode:3 \
	weight_q:mutant_weight_q_reset.patch:azi_part_function_mode:3 \
	word_q:mutant_word_q_reset.patch:azi_part_port_rules:3 \
	first_word_q:mutant_first_word_q_reset.patch:azi_part_port_rules:6
PROOF_FAULT := wt_valid_q:mutant_wt_valid_q_reset_fault.patch:azi_part_port_rules:3
proof_patches = $(foreach proof,$(PROOFS) $(PROOF_FAULT),tests/cases/$(word 2,$(subst :, ,$(proof))))

# $(1) name, $(2) patch, $(3) top, $(4) cycles
mutant_proof = PROOF_NAME=$(1) PROOF_PATCH=tests/cases/$(2) PROOF_TOP=$(3) PROOF_DEPTH=$(4) PROOF_DIR=$(PROOF_DIR)/$(1) \
	PROOF_LIMIT_S=$(PROOF_LIMIT_S) PROOF_FILES="$(call rtl_files,$(PART))" TMPDIR=/tmp tclsh scripts/mutant_proof.tcl

.PHONY: mutant-proof
mutant-proof: scripts/mutant_proof.tcl tests/cases/azi_part_port_rules.sv tests/cases/azi_part_function_mode.sv \
		tests/cases/azi_part_proof_models.sv $(proof_patches) $(call rtl_files,$(PART))
	rm -rf $(PROOF_DIR)
	mkdir -p $(PROOF_DIR)
	printf '%s\n' $(PROOFS) $(PROOF_FAULT) | tr ':' ' ' | \
		xargs -P $(PROOF_JOBS) -L 1 sh -c '$(call mutant_proof,$$0,$$1,$$2,$$3) > $(PROOF_DIR)/$$0.log 2>&1' || true
	status=0; \
	for proof in $(PROOFS); do \
		name=$${proof%%:*}; \
		grep -q "^$$name: proved" $(PROOF_DIR)/$$name/result.txt 2>/dev/null || { echo "mutant-proof: $$name is not proved"; status=1; }; \
	done; \
	grep -q "^wt_valid_q: differs " $(PROOF_DIR)/wt_valid_q/result.txt 2>/dev/null || { echo "mutant-proof: the lost reset of wt_valid_q was not found to differ"; status=1; }; \
	cat $(PROOF_DIR)/*/result.txt; \
	exit $$status

# scan shift and four-state simulation of the routed netlists
# The netlists are copied first, because the layout targets rewrite them in
# place. Each check then runs once more on a copy with a deliberate fault,
# where it must fail.
SCAN_DIR := $(BUILD)/scan
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach macro,$(MACROS_$(TOP)),$(KIT_MODELS)/sg13g2_sram/verilog/$(macro).v)
sim_sources = rtl/azi_pkg.sv $(SIM_MODELS) $(1)

# $(1) level
# $(1) level, $(2) folder of the copies, one for each target
define copy_netlist
	test -s $(BUILD)/$(1)/final.v || { echo "no routed netlist $(BUILD)/$(1)/final.v"; exit 1; }
	mkdir -p $(2)
	cp $(BUILD)/$(1)/final.v $(2)/$(1).v
endef

# $(1) file list, $(2) bench, $(3) log, $(4) defines and plusargs, $(5) pass line
define bench_run
	start=$$(date +%s); status=0; \
	$(call simulate,$(1),$(2),$(3),$(4)) || status=$$?; \
	grep -h "^shift:\|^capture:\|^xprop" $(3) || true; \
	echo "$(2): exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 && grep -q "$(5)" $(3)
endef

# $(1) level, $(2) netlists, $(3) folder, $(4) defines
define scan_shift
	python3 scripts/scan_chains.py --top $(1) --out $(3) $(2)
	$(call sim_file_list,$(3)/files.f,$(call sim_sources,$(2)) tests/scan/scan_shift_tb.sv)
	$(call bench_run,$(3)/files.f,scan_shift_tb,$(3)/sim.log,$(4) +chains=$(3)/chains.mem +capture=$(3)/capture.mem,scan bench: PASS)
endef

.PHONY: scan-sim xprop-sim
scan-sim: scripts/scan_chains.py tests/scan/scan_shift_tb.sv tests/cases/scan_cut_link.sed $(BUILD)/$(PART)/final.v $(BUILD)/$(TOP)/final.v
	rm -rf $(SCAN_DIR)/shift
	$(call copy_netlist,$(PART),$(SCAN_DIR)/shift/in)
	$(call copy_netlist,$(TOP),$(SCAN_DIR)/shift/in)
	$(call scan_shift,$(PART),$(SCAN_DIR)/shift/in/$(PART).v,$(SCAN_DIR)/shift/$(PART),)
	$(call scan_shift,$(TOP),$(SCAN_DIR)/shift/in/$(TOP).v $(SCAN_DIR)/shift/in/$(PART).v,$(SCAN_DIR)/shift/$(TOP),-DSCAN_TOP)
	mkdir -p $(SCAN_DIR)/shift/fault
	sed -f tests/cases/scan_cut_link.sed $(SCAN_DIR)/shift/in/$(PART).v > $(SCAN_DIR)/shift/fault/$(PART).v
	! cmp -s $(SCAN_DIR)/shift/in/$(PART).v $(SCAN_DIR)/shift/fault/$(PART).v || { echo "scan-sim: the chain cut matched nothing"; exit 1; }
	if python3 scripts/scan_chains.py --top $(PART) --out $(SCAN_DIR)/shift/fault $(SCAN_DIR)/shift/fault/$(PART).v; then \
		echo "scan-sim: the chain trace passed a cut chain"; exit 1; fi
	$(call sim_file_list,$(SCAN_DIR)/shift/fault/files.f,$(call sim_sources,$(SCAN_DIR)/shift/fault/$(PART).v) tests/scan/scan_shift_tb.sv)
	if $(call bench_run,$(SCAN_DIR)/shift/fault/files.f,scan_shift_tb,$(SCAN_DIR)/shift/fault/sim.log,\
		+chains=$(SCAN_DIR)/shift/$(PART)/chains.mem +capture=$(SCAN_DIR)/shift/$(PART)/capture.mem,scan bench: PASS); then \
		echo "scan-sim: the shift bench passed a cut chain"; exit 1; fi
	grep -q "scan bench: [0-9]* errors" $(SCAN_DIR)/shift/fault/sim.log || { echo "scan-sim: the bench did not run on the cut chain"; exit 1; }
	@echo "scan-sim: every chain of both levels shifts, and the cut chain fails"

xprop-sim: tests/scan/xprop_tb.sv tests/cases/xprop_cut_reset.sed $(BUILD)/$(PART)/final.v $(BUILD)/$(TOP)/final.v
	rm -rf $(SCAN_DIR)/xprop
	$(call copy_netlist,$(PART),$(SCAN_DIR)/xprop/in)
	$(call copy_netlist,$(TOP),$(SCAN_DIR)/xprop/in)
	$(call sim_file_list,$(SCAN_DIR)/xprop/files.f,$(call sim_sources,$(SCAN_DIR)/xprop/in/$(TOP).v $(SCAN_DIR)/xprop/in/$(PART).v) tests/scan/xprop_tb.sv)
	$(call bench_run,$(SCAN_DIR)/xprop/files.f,xprop_tb,$(SCAN_DIR)/xprop/sim.log,,xprop bench: PASS)
	mkdir -p $(SCAN_DIR)/xprop/fault
	sed -f tests/cases/xprop_cut_reset.sed $(SCAN_DIR)/xprop/in/$(TOP).v > $(SCAN_DIR)/xprop/fault/$(TOP).v
	! cmp -s $(SCAN_DIR)/xprop/in/$(TOP).v $(SCAN_DIR)/xprop/fault/$(TOP).v || { echo "xprop-sim: the reset cut matched nothing"; exit 1; }
	$(call sim_file_list,$(SCAN_DIR)/xprop/fault/files.f,$(call sim_sources,$(SCAN_DIR)/xprop/fault/$(TOP).v $(SCAN_DIR)/xprop/in/$(PART).v) tests/scan/xprop_tb.sv)
	if $(call bench_run,$(SCAN_DIR)/xprop/fault/files.f,xprop_tb,$(SCAN_DIR)/xprop/fault/sim.log,,xprop bench: PASS); then \
		echo "xprop-sim: the bench passed a register without reset"; exit 1; fi
	grep -q "control outputs unknown" $(SCAN_DIR)/xprop/fault/sim.log || { echo "xprop-sim: the bench did not run on the cut reset"; exit 1; }
	@echo "xprop-sim: no control output of the routed top is unknown after reset, and the cut reset fails"

# targets that sign-off does not measure, on the routed levels
# CORR_INPUT = a folder that holds copies of build/LEVEL, so that a flow run
# in progress does not change the databases under a measurement. Sign-off's
# extraction and endpoint slacks come from SIGNOFF_OUT_<level>, and only
# from a finished run of the same final DEF.
CORR_DIR := $(BUILD)/corr
CORR_INPUT ?= $(BUILD)
CORR_THREADS ?= 3
CORR_LEVELS ?= $(PART) $(TOP)
CORR_CORNER := slow_1p08V_125C
MARGIN_STAGES := place cts global_route route

# $(1) level
corr_env = LEVEL=$(1) STAGE=views CORNER=slow BUILD_DIR=$(CORR_INPUT) KIT_DIR=$(KIT) SDC=constraints/$(1).func.sdc \
	MACROS="$(MACROS_$(1))" BLOCKS="$(BLOCKS_$(1))" CORR_SIGNOFF_TIMING=$(SIGNOFF_OUT_$(1))/timing/func/$(CORR_CORNER)/sta.tsv

# $(1) level, $(2) folder of the build copies, CORR_INPUT if not given
signoff_current = test -s $(SIGNOFF_OUT_$(1))/report.json || { echo "no finished sign-off run of $(1) in $(SIGNOFF_OUT_$(1))"; exit 1; }; \
	signed=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' \
		$(SIGNOFF_OUT_$(1))/report.json $(BUILD)/$(1)/final.def); \
	test "$$signed" = "$$(sha256sum < $(or $(2),$(CORR_INPUT))/$(1)/final.def | cut -d ' ' -f 1)" \
		|| { echo "the sign-off run in $(SIGNOFF_OUT_$(1)) is of another $(1) layout"; exit 1; }

# $(1) level, $(2) phase, $(3) database
corr_session = $(corr_env) VIEW_SOURCE=$(3) CORR_PHASE=$(2) CORR_DIR=$(CORR_DIR)/rc_$(1) \
	CORR_SPEF=$(SIGNOFF_OUT_$(1))/parasitics/$(CORR_CORNER).spef \
	$(PNR_TOOL) -exit -no_splash -threads $(CORR_THREADS) -log $(CORR_DIR)/rc_$(1)_$(2).log scripts/rc_correlation.tcl > /dev/null \
	|| status=1; grep -h "^CORR" $(CORR_DIR)/rc_$(1)_$(2).log || grep -h "rror" $(CORR_DIR)/rc_$(1)_$(2).log | tail -5

.PHONY: correlation stage-margins broadcast-stages
correlation: scripts/rc_correlation.tcl scripts/open_outputs.tcl $(KIT)/views.tcl
	rm -rf $(foreach level,$(CORR_LEVELS),$(CORR_DIR)/rc_$(level))
	mkdir -p $(CORR_DIR)
	$(foreach level,$(CORR_LEVELS),$(call signoff_current,$(level));)
	status=0; $(foreach level,$(CORR_LEVELS),$(call corr_session,$(level),estimate,global_route); \
		$(call corr_session,$(level),signoff,final);) exit $$status

# $(1) level, $(2) stage
margin_session = $(corr_env) VIEW_SOURCE=$(if $(filter route,$(2)),final,$(2)) MARGIN_STAGE=$(2) MARGIN_DIR=$(CORR_DIR)/margin_$(1) \
	MARGIN_SIGNOFF_TIMING=$(SIGNOFF_OUT_$(1))/timing/func/$(CORR_CORNER)/sta.tsv MARGIN_SPEF=$(CORR_INPUT)/$(1)/final_slow.spef \
	$(PNR_TOOL) -exit -no_splash -threads $(CORR_THREADS) -log $(CORR_DIR)/margin_$(1)_$(2).log scripts/stage_margins.tcl > /dev/null \
	|| status=1; grep -h "^MARGIN" $(CORR_DIR)/margin_$(1)_$(2).log || grep -h "rror" $(CORR_DIR)/margin_$(1)_$(2).log | tail -5

stage-margins: scripts/stage_margins.tcl flow/settings.tcl flow/design.tcl $(wildcard flow/*/settings.tcl) $(KIT)/views.tcl
	rm -rf $(foreach level,$(CORR_LEVELS),$(CORR_DIR)/margin_$(level))
	mkdir -p $(CORR_DIR)
	$(foreach level,$(CORR_LEVELS),$(call signoff_current,$(level));)
	status=0; $(foreach level,$(CORR_LEVELS),$(foreach stage,$(MARGIN_STAGES),$(call margin_session,$(level),$(stage));)) exit $$status

broadcast-stages: scripts/broadcast_stages.py $(KIT)/views.tcl $(CORR_INPUT)/$(PART)/final.v $(CORR_INPUT)/$(TOP)/final.v
	python3 scripts/broadcast_stages.py --views $(KIT)/views.tcl --macros "$(MACROS_$(TOP))" \
		--netlist $(CORR_INPUT)/$(TOP)/final.v --netlist $(CORR_INPUT)/$(PART)/final.v

# whole sign-off
# Rebuilds every level to GDS with its ECO stage, runs sign-off on the
# partition and then on the top, and then the project's own checks and the
# routed netlists' equivalence on the same layout, with sign-off's extraction
# where a check compares against it.
# Each step gives one line in the summary, and the target fails when any
# step fails or cannot run. Threads are pinned so that a rerun repeats.
# SIGNOFF_RECORD = 1 writes the figures to runs/signoff.csv, and
# SIGNOFF_RELEASE = 1 judges both levels at the release bars.
SIGNOFF_SUMMARY := $(BUILD)/signoff/summary.txt
SIGNOFF_WHOLE_JOBS := 10
SIGNOFF_RECORD ?= 0
SIGNOFF_RELEASE ?= 0
signoff_options = -j $(SIGNOFF_WHOLE_JOBS) $(if $(filter 1,$(SIGNOFF_RECORD)),--record) $(if $(filter 1,$(SIGNOFF_RELEASE)),--release)

# $(1) level, $(2) check, $(3) command
define signoff_step
	start=$$(date +%s); step_status=0; \
	{ $(3); } > $(BUILD)/signoff/$(1)-$(2).log 2>&1 || step_status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(test $$step_status -eq 0 && echo PASS || echo FAIL); \
	printf '%-8s %-18s %-5s %6d s  %s\n' $(1) $(2) $$verdict $$seconds "$$(tail -1 $(BUILD)/signoff/$(1)-$(2).log | cut -c1-100)" \
		| tee -a $(SIGNOFF_SUMMARY); \
	test $$step_status -eq 0
endef

.PHONY: signoff
signoff:
	mkdir -p $(BUILD)/signoff
	rm -f $(SIGNOFF_SUMMARY)
	echo "sign-off of commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':!runs' || echo ' with changes'), $$(date -u '+%Y-%m-%d %H:%M UTC')" > $(SIGNOFF_SUMMARY)
	status=0; \
	$(call signoff_step,both,flow,$(MAKE) --no-print-directory kit flow THREADS=8) || exit 1; \
	$(call signoff_step,$(PART),signoff,signoff run signoff/$(PART).toml $(signoff_options) --out $(SIGNOFF_OUT_$(PART)) \
		&& tail -1 $(BUILD)/signoff/$(PART)-signoff.log | grep -q "^SIGNOFF PASS") || status=1; \
	$(call signoff_step,$(TOP),signoff,signoff run signoff/$(TOP).toml $(signoff_options) --out $(SIGNOFF_OUT_$(TOP)) \
		&& tail -1 $(BUILD)/signoff/$(TOP)-signoff.log | grep -q "^SIGNOFF PASS") || status=1; \
	$(call signoff_step,both,flat-timing,$(MAKE) --no-print-directory flat-timing FLAT_SOURCE_$(PART)=signoff FLAT_SOURCE_$(TOP)=signoff FLAT_THREADS=3) || status=1; \
	$(call signoff_step,both,correlation,$(MAKE) --no-print-directory correlation CORR_THREADS=3) || status=1; \
	$(call signoff_step,both,stage-margins,$(MAKE) --no-print-directory stage-margins CORR_THREADS=3) || status=1; \
	$(call signoff_step,$(TOP),broadcast-stages,$(MAKE) --no-print-directory broadcast-stages) || status=1; \
	$(call signoff_step,both,scan-shift,$(MAKE) --no-print-directory scan-sim) || status=1; \
	$(call signoff_step,$(TOP),four-state,$(MAKE) --no-print-directory xprop-sim) || status=1; \
	$(call signoff_step,both,floorplan,$(MAKE) --no-print-directory check-routed check-floorplan check-floorplan-fault) || status=1; \
	$(call signoff_step,$(PART),antenna-values,$(MAKE) --no-print-directory check-antenna-lef) || status=1; \
	$(call signoff_step,both,equivalence,$(MAKE) --no-print-directory equiv) || status=1; \
	cat $(SIGNOFF_SUMMARY); \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL"; exit 1; fi; \
	echo "make signoff: PASS"

# power by group and by unit
# Sign-off's power check on the built layout of each level, and on the
# partition's workload run cut into its bank-write phase and its compute
# span. The partition bench resets for four cycles and writes 1,024 words
# before its first command, which the partition samples at the edge of
# 6,642 ns, so the phases meet at 6,638 ns. The window configurations are
# written here, because the partition's own configuration counts the whole
# run.
POWER_DIR := $(BUILD)/power-breakdown
POWER_SPLIT_NS := 6638
POWER_JOBS ?= 8
power_window = printf 'include = "signoff/$(PART).toml"\nname = "$(PART)"\n[power]\n%s = $(POWER_SPLIT_NS)\n' $(1) > $(POWER_DIR)/$(PART)_$(2).toml
power_check = signoff run $(1) --only power -j $(POWER_JOBS) -v --out $(POWER_DIR)/$(2) > $(POWER_DIR)/$(2).log; \
	grep -q "^PASS  power" $(POWER_DIR)/$(2).log || { tail -5 $(POWER_DIR)/$(2).log; exit 1; }

.PHONY: power-breakdown
power-breakdown: scripts/power_breakdown.py $(BUILD)/$(PART)/final.def $(BUILD)/$(TOP)/final.def
	rm -rf $(POWER_DIR)
	mkdir -p $(POWER_DIR)
	$(call power_window,to_ns,write)
	$(call power_window,from_ns,compute)
	$(call power_check,signoff/$(PART).toml,$(PART))
	$(call power_check,$(POWER_DIR)/$(PART)_write.toml,$(PART)_write)
	$(call power_check,$(POWER_DIR)/$(PART)_compute.toml,$(PART)_compute)
	$(call power_check,signoff/$(TOP).toml,$(TOP))
	python3 scripts/power_breakdown.py --run workload=$(POWER_DIR)/$(PART) --run bank-write=$(POWER_DIR)/$(PART)_write \
		--run compute=$(POWER_DIR)/$(PART)_compute | tee $(POWER_DIR)/$(PART).txt
	python3 scripts/power_breakdown.py --run workload=$(POWER_DIR)/$(TOP) --registers 40 | tee $(POWER_DIR)/$(TOP).txt

# area by region, class, unit and storage group of both levels
# It reads the placed and routed DEFs as built and does not rebuild them.
AREA_DIR := $(BUILD)/area-breakdown
area_breakdown = python3 scripts/area_breakdown.py --placed $(BUILD)/$(1)/place.def --routed $(BUILD)/$(1)/final.def \
	--views $(KIT)/views.tcl $(2)

.PHONY: area-breakdown
area-breakdown: scripts/area_breakdown.py tests/cases/area_breakdown_bad.def
	rm -rf $(AREA_DIR)
	mkdir -p $(AREA_DIR)
	! python3 scripts/area_breakdown.py --placed tests/cases/area_breakdown_bad.def --routed tests/cases/area_breakdown_bad.def \
		--views $(KIT)/views.tcl 2> $(AREA_DIR)/bad.log
	grep -q "unknown cell sg13g2_nand2_9" $(AREA_DIR)/bad.log
	$(call area_breakdown,$(PART)) > $(AREA_DIR)/$(PART).txt
	$(call area_breakdown,$(TOP),--block $(BUILD)/$(PART)/final.def) > $(AREA_DIR)/$(TOP).txt
	cat $(AREA_DIR)/$(PART).txt $(AREA_DIR)/$(TOP).txt

# generated tables of the flow reference and the integration notes
# The pin table reads the routed top as built and does not rebuild it.
PIN_TABLE_DEF ?= $(BUILD)/$(TOP)/final.def

.PHONY: cell-tables pin-table
cell-tables: scripts/cell_tables.tcl scripts/rst.tcl flow/settings.tcl flow/design.tcl $(wildcard flow/*/settings.tcl) $(KIT)/kit.done
	tclsh scripts/cell_tables.tcl $(KIT) "$(PART) $(TOP)" doc/cell_lists.rst

pin-table: scripts/pin_table.tcl scripts/rst.tcl
	test -s $(PIN_TABLE_DEF) || { echo "no routed top at $(PIN_TABLE_DEF)"; exit 1; }
	tclsh scripts/pin_table.tcl $(PIN_TABLE_DEF) doc/top_pins.rst

# hand-off views and the accuracy of their timing models
# Each level's views, the timing views of both modes among them, are copied
# from its final database, views and extraction into one folder, named after
# sign-off's corners. The SDC is
# written back by the timer with sign-off's port delays resolved and read
# again alone, where it must give the figures of the project's SDC at the
# slow corner, and a copy without its reference pins must not.
# HANDOFF_INPUT = a folder that holds copies of build/LEVEL, so that a flow
# run in progress does not change the views under a hand-off.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_INPUT ?= $(BUILD)
HANDOFF_THREADS ?= 4
HANDOFF_MODES := func shift
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C

handoff_inputs = $(addprefix $(HANDOFF_INPUT)/$(1)/,final.odb final.def final.gds gds.hash final.v final_power.v views.hash views_shift.hash \
	$(foreach corner,$(CORNERS),final_$(corner).spef views/$(1)_$(corner).lib views/$(1)_shift_$(corner).lib) views/$(1).lef)

# $(1) level, $(2) mode, $(3) step, $(4) SDC, $(5) log
handoff_session = LEVEL=$(1) HANDOFF_STEP=$(3) HANDOFF_MODE=$(2) SDC=constraints/$(1).$(2).sdc HANDOFF_SDC=$(4) \
	HANDOFF_FIGURES=$(HANDOFF_DIR)/check/$(1).$(2).figures BUILD_DIR=$(HANDOFF_INPUT) KIT_DIR=$(KIT) \
	MACROS="$(MACROS_$(1))" BLOCKS="$(BLOCKS_$(1))" \
	$(PNR_TOOL) -exit -no_splash -threads $(HANDOFF_THREADS) -log $(HANDOFF_DIR)/check/$(5).log flow/handoff.tcl > /dev/null

# $(1) level, $(2) mode
define handoff_sdc
	$(call handoff_session,$(1),$(2),write,$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc,$(1).$(2).write) \
		|| { tail -20 $(HANDOFF_DIR)/check/$(1).$(2).write.log; exit 1; }
	if grep -n "/opt/signoff\|at_mean_arrival\|^source" $(HANDOFF_DIR)/$(1)/$(1).$(2).sdc; then \
		echo "$(1).$(2).sdc still needs sign-off's port-delay script"; exit 1; fi
	$(call handoff_session,$(1),$(2),check,$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc,$(1).$(2).check) \
		|| { grep -h "^HANDOFF\|rror" $(HANDOFF_DIR)/check/$(1).$(2).check.log | tail -20; exit 1; }
	grep -h "^HANDOFF" $(HANDOFF_DIR)/check/$(1).$(2).write.log $(HANDOFF_DIR)/check/$(1).$(2).check.log
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(HANDOFF_DIR)/$(1)/$(1).$(2).sdc > $(HANDOFF_DIR)/check/$(1).$(2).no_reference.sdc
	if cmp -s $(HANDOFF_DIR)/$(1)/$(1).$(2).sdc $(HANDOFF_DIR)/check/$(1).$(2).no_reference.sdc; then \
		echo "$(1).$(2).sdc has no reference pin"; exit 1; fi
	if $(call handoff_session,$(1),$(2),check,$(HANDOFF_DIR)/check/$(1).$(2).no_reference.sdc,$(1).$(2).fault); then \
		echo "the read-back check passed $(1).$(2).sdc without its reference pins"; exit 1; fi
	grep "^HANDOFF differ" $(HANDOFF_DIR)/check/$(1).$(2).fault.log
endef

# $(1) level
define handoff_level
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/check
	$(foreach stamp,views views_shift,grep -q "$$(sha256sum < $(HANDOFF_INPUT)/$(1)/final.odb | cut -d ' ' -f 1)" $(HANDOFF_INPUT)/$(1)/$(stamp).hash \
		|| { echo "the views in $(1)/$(stamp).hash are of another database"; exit 1; }
	)
	python3 flow/handoff_gds.py --gds $(HANDOFF_INPUT)/$(1)/final.gds --def $(HANDOFF_INPUT)/$(1)/final.def \
		--stamp $(HANDOFF_INPUT)/$(1)/gds.hash --top $(1) --views $(KIT)/views.tcl --macros "$(MACROS_$(1))" \
		$(foreach block,$(BLOCKS_$(1)),--block-lef $(HANDOFF_INPUT)/$(block)/views/$(block).lef)
	cp $(HANDOFF_INPUT)/$(1)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(HANDOFF_INPUT)/$(1)/views/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).lef
	cp $(HANDOFF_INPUT)/$(1)/final.v $(HANDOFF_DIR)/$(1)/$(1).v
	cp $(HANDOFF_INPUT)/$(1)/final_power.v $(HANDOFF_DIR)/$(1)/$(1)_power.v
	$(foreach corner,$(CORNERS),cp $(HANDOFF_INPUT)/$(1)/views/$(1)_$(corner).lib $(HANDOFF_DIR)/$(1)/$(1)_$(SIGNOFF_CORNER_$(corner)).lib
	cp $(HANDOFF_INPUT)/$(1)/views/$(1)_shift_$(corner).lib $(HANDOFF_DIR)/$(1)/$(1)_shift_$(SIGNOFF_CORNER_$(corner)).lib
	cp $(HANDOFF_INPUT)/$(1)/final_$(corner).spef $(HANDOFF_DIR)/$(1)/$(1)_$(SIGNOFF_CORNER_$(corner)).spef
	)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(mode))
	)
endef

.PHONY: handoff handoff-top model-accuracy
handoff: flow/handoff.tcl flow/handoff_gds.py $(KIT)/views.tcl $(foreach level,$(PART) $(TOP),$(call handoff_inputs,$(level)) \
		$(foreach mode,$(HANDOFF_MODES),constraints/$(level).$(mode).sdc))
	$(call handoff_level,$(PART))
	$(call handoff_level,$(TOP))
	if python3 flow/handoff_gds.py --gds $(HANDOFF_DIR)/$(PART)/$(PART).gds --def $(HANDOFF_INPUT)/$(PART)/final.def \
		--stamp $(HANDOFF_INPUT)/$(PART)/gds.hash --top $(PART) --views $(KIT)/views.tcl --macros "$(MACROS_$(PART))" \
		--empty $(firstword $(MACROS_$(PART))) > $(HANDOFF_DIR)/check/gds_fault.txt; then \
		echo "the GDS check passed $(PART).gds without the layout of $(firstword $(MACROS_$(PART)))"; exit 1; fi
	grep "FAIL $(firstword $(MACROS_$(PART))): no layout" $(HANDOFF_DIR)/check/gds_fault.txt
	@echo "handoff: views of $(PART) and $(TOP) in $(HANDOFF_DIR)"

# the top alone, for an ECO's build folder
handoff-top: flow/handoff.tcl flow/handoff_gds.py $(KIT)/views.tcl $(call handoff_inputs,$(TOP)) \
		$(foreach mode,$(HANDOFF_MODES),constraints/$(TOP).$(mode).sdc)
	$(call handoff_level,$(TOP))

# accuracy of the timing models
# The partitions' timing models are compared with the partitions as netlists
# at every partition pin, and the top's own model with the top's netlist at
# every port, in each mode with that mode's views and the top's constraints
# of the mode, at the slow and the fast corner.
# MODEL_SOURCE = signoff takes both netlists and each corner's extraction
# from the sign-off runs in SIGNOFF_OUT_<level>, which must be of the same
# layout, and flow takes the flow's own from HANDOFF_INPUT. A pin that
# cannot be matched between two views fails the target, and so does a scan
# pin of the shift mode that neither view times.
MODEL_DIR := $(BUILD)/model-accuracy
MODEL_SOURCE ?= signoff
MODEL_THREADS ?= 4
MODEL_MODES := func shift
MODEL_CORNERS := slow fast
MODEL_VIEWS := hier flat model
MODEL_TIMED_func :=
MODEL_TIMED_shift := --timed 'scan=(^|/)scan_(in|out)\['

model_signoff = $(filter signoff,$(MODEL_SOURCE))
model_netlist = $(if $(model_signoff),$(SIGNOFF_OUT_$(1))/layout/final.v,$(HANDOFF_INPUT)/$(1)/final.v)
model_spef = $(if $(model_signoff),$(SIGNOFF_OUT_$(1))/parasitics/$(SIGNOFF_CORNER_$(2)).spef,$(HANDOFF_INPUT)/$(1)/final_$(2).spef)

# $(1) level, $(2) mode, $(3) corner
model_lib = $(HANDOFF_INPUT)/$(1)/views/$(1)_$(if $(filter func,$(2)),,$(2)_)$(3).lib

# $(1) view, $(2) corner, $(3) mode
model_session = mkdir -p $(MODEL_DIR)/$(3)/$(2)/$(1) && MODEL_VIEW=$(1) MODEL_MODE=$(3) MODEL_CORNER=$(2) \
	MODEL_REPORT_DIR=$(MODEL_DIR)/$(3)/$(2)/$(1) KIT_DIR=$(KIT) MACROS="$(MACROS_$(TOP))" MODEL_SDC=constraints/$(TOP).$(3).sdc \
	MODEL_TOP_NETLIST=$(call model_netlist,$(TOP)) MODEL_TOP_SPEF=$(call model_spef,$(TOP),$(2)) \
	MODEL_PART_NETLIST=$(call model_netlist,$(PART)) MODEL_PART_SPEF=$(call model_spef,$(PART),$(2)) \
	MODEL_PART_LIB=$(call model_lib,$(PART),$(3),$(2)) MODEL_TOP_LIB=$(call model_lib,$(TOP),$(3),$(2)) \
	$(PNR_TOOL) -exit -no_splash -threads $(MODEL_THREADS) -log $(MODEL_DIR)/$(3)/$(2)/$(1).log scripts/model_accuracy.tcl > /dev/null \
	|| { grep -h "^MODEL\|rror" $(MODEL_DIR)/$(3)/$(2)/$(1).log | tail -20; exit 1; }

# $(1) mode, $(2) corner, $(3) hier table, $(4) flat table
model_compare = python3 scripts/model_compare.py --mode $(1) --corner $(2) $(MODEL_TIMED_$(1)) --hier $(3) --flat $(4) \
	--model $(MODEL_DIR)/$(1)/$(2)/model/slack.tsv

# The compare must fail on a functional flat table without one partition
# pin, and on shift tables in which one partition scan input is timed by
# neither view.
model-accuracy: scripts/model_accuracy.tcl scripts/model_compare.py $(KIT)/views.tcl $(foreach mode,$(MODEL_MODES),constraints/$(TOP).$(mode).sdc)
	rm -rf $(addprefix $(MODEL_DIR)/,$(MODEL_MODES) summary.txt)
	$(if $(model_signoff),$(foreach level,$(PART) $(TOP),$(call signoff_current,$(level),$(HANDOFF_INPUT));))
	$(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(foreach view,$(MODEL_VIEWS),$(call model_session,$(view),$(corner),$(mode));)))
	status=0; $(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),\
		$(call model_compare,$(mode),$(corner),$(MODEL_DIR)/$(mode)/$(corner)/hier/slack.tsv,$(MODEL_DIR)/$(mode)/$(corner)/flat/slack.tsv) \
		>> $(MODEL_DIR)/summary.txt || status=1;)) \
	grep -v "^ACCURACY_PIN" $(MODEL_DIR)/summary.txt; exit $$status
	grep -v -P "^partition\tu_part2/res_data\[0\]\t" $(MODEL_DIR)/func/slow/flat/slack.tsv > $(MODEL_DIR)/func/slow/flat_missing_pin.tsv
	if $(call model_compare,func,slow,$(MODEL_DIR)/func/slow/hier/slack.tsv,$(MODEL_DIR)/func/slow/flat_missing_pin.tsv) \
		> $(MODEL_DIR)/func/slow/missing_pin.txt; then \
		echo "model-accuracy: the comparison passed a flat table without u_part2/res_data[0]"; exit 1; fi
	grep "unmatched u_part2/res_data\[0\] only in the model" $(MODEL_DIR)/func/slow/missing_pin.txt
	$(foreach view,hier flat,sed -E 's/^(partition\tu_part2\/scan_in\[0\]\tinput)\t.*/\1\tnone\tnone/' \
		$(MODEL_DIR)/shift/slow/$(view)/slack.tsv > $(MODEL_DIR)/shift/slow/$(view)_untimed_pin.tsv &&) true
	! cmp -s $(MODEL_DIR)/shift/slow/flat/slack.tsv $(MODEL_DIR)/shift/slow/flat_untimed_pin.tsv \
		|| { echo "model-accuracy: u_part2/scan_in[0] matched no line of the shift table"; exit 1; }
	if $(call model_compare,shift,slow,$(MODEL_DIR)/shift/slow/hier_untimed_pin.tsv,$(MODEL_DIR)/shift/slow/flat_untimed_pin.tsv) \
		> $(MODEL_DIR)/shift/slow/untimed_pin.txt; then \
		echo "model-accuracy: the comparison passed shift tables with u_part2/scan_in[0] untimed"; exit 1; fi
	grep "unmatched u_part2/scan_in\[0\] setup is timed in neither view" $(MODEL_DIR)/shift/slow/untimed_pin.txt
