# equivalence: eqcheck, with the reference written by gatesyn

EQUIV_TOOL := eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1200

# The checker refuses a path through a symbolic link and inputs in its
# working folder, so it runs in the resolved build folder with its inputs
# in in/ below.
EQUIV_DIR = $(shell readlink -f $(BUILD))/equiv

design_clocks = $(shell python3 -c 'import json,sys; print(" ".join(clock["port"] for clock in json.load(open(sys.argv[1]))["clocks"]))' designs/$(1).json)

# $(1) level, $(2) netlist, $(3) folder name
define equivalence
	rm -rf $(EQUIV_DIR)/$(3)
	mkdir -p $(EQUIV_DIR)/$(3)/in
	cd $(EQUIV_DIR)/$(3) && tclsh $(CURDIR)/tools/equiv/job.tcl $(abspath $(KIT))/views.tcl $(1) \
		"$(call design_clocks,$(1))" "$(MACROS_$(1))" "$(EQUIV_HELD)" $(EQUIV_WALL_S) $(EQUIV_THREADS) > job.yaml
	$(SYNTH_TOOL) ref --top $(1) --names flat $$(sed 's/^/--lib /' $(EQUIV_DIR)/$(3)/libs.txt) \
		$(foreach block,$(BLOCKS_$(1)),--blackbox $(block)) $(foreach port,$(EQUIV_REMOVED),--remove-port $(port)) \
		--findings $(EQUIV_DIR)/$(3)/in/ref.findings -o $(EQUIV_DIR)/$(3)/in/ref.v $(call rtl_files,$(1)) \
		> $(EQUIV_DIR)/$(3)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/$(3)/ref.log; exit 1; }
	tclsh tools/equiv/netlist.tcl $(2) $(EQUIV_DIR)/$(3)/in/net.v $(1) $(EQUIV_REMOVED)
	cp -r $(BUILD)/$(1)/stages $(EQUIV_DIR)/$(3)/in/stages
	cd $(EQUIV_DIR)/$(3) && start=$$(date +%s) && status=0 && \
	{ $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || status=$$?; } && \
	echo "$(3): exit $$status after $$(( $$(date +%s) - start )) s" > result.txt && \
	grep -h "Verdict" run.log | sed 's/^.*\] //' | cut -c1-400 >> result.txt; \
	cat $(EQUIV_DIR)/$(3)/result.txt
endef

# Only exit 0 is a proof. A difference ends as 1, and no answer (2) or a
# refused input fails as well.
equivalence_passed = grep -q "^$(1): exit 0 " $(EQUIV_DIR)/$(1)/result.txt
equivalence_failed = grep -q "^$(1): exit 1 " $(EQUIV_DIR)/$(1)/result.txt

# A copy of the netlist with its first two-input NAND turned into a NOR,
# which must be found as a difference.
equivalence_fault_netlist = sed '0,/^ sg13g2_nand2_1 /s// sg13g2_nor2_1 /' $(1) > $(2) && ! cmp -s $(1) $(2)
