# laypnr's tree builder spends skew on data paths unless -max_skew bounds it
lappend clock_tree_options -max_skew $clock_max_skew

# laypnr's setup repair prices area against period, and at the top it stopped
# short of the stage margin with the note that area was not short (RSZ-9933:
# 1.09 mm2 free, 54% of the cells; 1% of the period priced at 2.8% of area).
# The top's strip has that room, so area is priced low there.
source $::env(FLOW_HOOKS)/repair_pricing.tcl
