# simulation of routed netlists: poppy

SIM_TOOL := poppy
SIM_THREADS ?= 2
SIM_SEED ?= 1

# The kit's cell models run with their specify blocks off, so every cell has
# zero delay and the netlist starts from unknown.
SIM_OPTIONS := -DFUNCTIONAL -nospecify

# $(1) file list, $(2) sources
define sim_file_list
	mkdir -p $(dir $(1))
	printf '%s\n' $(SIM_OPTIONS) $(2) > $(1)
endef

# $(1) file list, $(2) bench, $(3) log, $(4) defines and plusargs
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
	--build-threads $(SIM_THREADS) $(4) > $(3) 2>&1
