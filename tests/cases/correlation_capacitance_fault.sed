# deliberate fault for scripts/rc_correlation.tcl: sign-off's slow-corner
# extraction of the partition with every capacitance doubled
s/^\*C_UNIT 1\.12 PF$/*C_UNIT 2.24 PF/
