# deliberate fault for scripts/check_floorplan.tcl: the first SRAM placed in
# MX (DEF FS) is turned to R0 (DEF N), so that its pin edge faces the die edge
0,/\(RM_IHPSG13_[^ ]* + FIXED ( [0-9]* [0-9]* )\) FS ;/s//\1 N ;/
