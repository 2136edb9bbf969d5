# laypnr: price of area in the repair of the routed database, as after the tree
source $::env(FLOW_HOOKS)/repair_pricing.tcl
