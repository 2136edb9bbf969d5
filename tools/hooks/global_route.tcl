# laypnr: price of area in the repair on global routes, as after the tree
source $::env(FLOW_HOOKS)/repair_pricing.tcl
