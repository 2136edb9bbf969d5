# deliberate fault for scripts/stage_margins.tcl: the first register endpoint
# of the partition's sign-off table with a setup slack of 1 ns or more turned
# to -0.050 ns, so that it passes the margin of every stage and fails at
# sign-off
0,/^\(slack\tmax\tsetup\t[^\t]*\t\)[1-9][0-9]*\.[0-9]*\(\t\)/s//\1-0.050000\2/
