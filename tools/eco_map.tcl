source $env(KIT_DIR)/views.tcl
read_liberty $cell_lib(slow)

# only the spare groups' gate masters
set spares $env(ECO_SPARES)
set others {}
foreach cell [get_lib_cells */*] {
  if {[get_name $cell] ni $spares} {
    lappend others [get_name $cell]
  }
}
set_dont_use $others

read_rtl -top eco_cone $env(ECO_CONE)
link_design eco_cone
synthesize
write_netlist $env(ECO_MAPPED)
