# laypnr: price of area in setup repair, by level
# The top's strip keeps about half its cell area free after repair, so a
# percent of the period is worth up to 20% of area there (the tool's advice
# for a core with room is 10 to 30). The partition keeps the default.
if {$::level eq "azi_top"} {
  set_opt_config -area_per_period 20
}
