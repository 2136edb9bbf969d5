# deliberate fault for scripts/check_floorplan.tcl: the placed top keeps its
# height and takes release 1.3's width of 2977 um, 1.334:1
s/^DIEAREA ( 0 0 ) ( [0-9]* \([0-9]*\) ) ;/DIEAREA ( 0 0 ) ( 2977000 \1 ) ;/
