set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set corner slow
source $env(KIT_DIR)/views.tcl
file mkdir $out
set_thread_count $env(THREADS)

# libraries: cells first for the units, SRAMs last
read_liberty $cell_lib($corner)
set blackboxes {}
foreach block $env(SYNTH_BLOCKS) {
  lassign [split $block :] name liberty lef
  read_liberty $liberty
  lappend blackboxes $name
}
foreach macro $env(SYNTH_MACROS) {
  read_liberty $macro_lib($macro,$corner)
}

# the LEF gives wire values and sizes, else the wire-load model about doubles the area
read_lef $tech_lef
read_lef $cell_lef
foreach block $env(SYNTH_BLOCKS) {
  read_lef [lindex [split $block :] 2]
}
foreach macro $env(SYNTH_MACROS) {
  read_lef $macro_lef($macro)
}
source $env(KIT_DIR)/layer_rc.tcl
foreach {layer resistance capacitance} $layer_rc_table {
  set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * [dict get $corner_cap_scale $corner]}]
}
foreach {via resistance} $via_rc_table {
  set_layer_rc -via $via -resistance $resistance
}

set dont_use {}
set handle [open $env(KIT_DIR)/dont_use.txt]
foreach line [split [read $handle] \n] {
  if {[llength $line] > 0} {
    lappend dont_use [lindex $line 0]
  }
}
close $handle
set_dont_use $dont_use

# register policy
# Registers keep their names and polarity and none is merged, so that the
# sign-off RTL check and equivalence can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Bits of unpacked arrays are named over the whole array (i_group_q[51],
# not i_group_q[1][25]), and a register that drives an output port takes the
# port's name, as the sign-off RTL reading names them. With the default word
# names its RTL check could not pair the MAC's group and accumulator registers
# or the solver's arrays.
set rtl_options [list -top $top -arrays registers]
foreach name $blackboxes {
  lappend rtl_options -blackbox $name
}
read_rtl {*}$rtl_options {*}$env(SYNTH_FILES)
link_design $top

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)
foreach margin $env(SYNTH_MARGIN) {
  read_sdc $margin
}

synthesize -effort high -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
write_netlist $out/synth.v

# cell counts
set count [dict create macros 0 flops 0 clock_gates 0 buffers 0 logic 0]
set area [dict create macros 0.0 flops 0.0 clock_gates 0.0 buffers 0.0 logic 0.0]
set handle [open $out/cells.txt]
foreach line [split [read $handle] \n] {
  if {[llength $line] != 3 || ![string is integer [lindex $line 0]]} {
    continue
  }
  lassign $line number cell_area cell
  switch -regexp -- $cell {
    {^RM_|^azi_} { set kind macros }
    {^sg13g2_s?df} { set kind flops }
    {gcp_} { set kind clock_gates }
    {^sg13g2_(buf|dlygate)} { set kind buffers }
    {^sg13g2_} { set kind logic }
    default { continue }
  }
  dict incr count $kind $number
  dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
}
close $handle
set handle [open $out/counts.txt w]
puts $handle [format "%-12s %8s %12s" kind cells area_um2]
foreach kind {logic buffers flops clock_gates macros} {
  puts $handle [format "%-12s %8d %12.1f" $kind [dict get $count $kind] [dict get $area $kind]]
}
close $handle
