source flow/load.tcl
source flow/settings.tcl

read_verilog $build/synth.v
link_design $level
read_constraints

source flow/$level/floorplan.tcl
source flow/scan_swap.tcl
if {$sram_capture_fixed} {
  source flow/sram_capture.tcl
}
source flow/$level/pdn.tcl
run_hook floorplan

write_db $build/floorplan.odb
