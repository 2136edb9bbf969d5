set out_dir [lindex $argv 0]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Sign-off reads the flow platform's copy of the kit, whose technology LEF
# names the top via rules differently from the kit's own, so a DEF written
# against one can't be read against the other. Each view is taken from the
# platform where it has one, and from the kit otherwise.
set platform ""
if {[info exists env(FLOW_HOME)]} {
  set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
}
set corners {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}

proc pick {platform_path kit_path} {
  foreach path [list $platform_path $kit_path] {
    if {$path ne "" && [file readable $path]} {
      return $path
    }
  }
  puts stderr "no view at $kit_path"
  exit 1
}

set lines {}
lappend lines "set tech_lef [pick $platform/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]"
lappend lines "set cell_lef [pick $platform/lef/sg13g2_stdcell.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]"
foreach {corner names} $corners {
  lassign $names cell_corner sram_corner
  lappend lines "set cell_lib($corner) [pick $platform/lib/sg13g2_stdcell_$cell_corner.lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]"
}
foreach path [lsort [glob $kit/sg13g2_sram/lef/RM_*.lef]] {
  set macro [file rootname [file tail $path]]
  lappend lines "set macro_lef($macro) [pick $platform/lef/$macro.lef $path]"
  foreach {corner names} $corners {
    set sram_corner [lindex $names 1]
    set kit_lib $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
    if {[file readable $kit_lib]} {
      lappend lines "set macro_lib($macro,$corner) [pick $platform/lib/${macro}_$sram_corner.lib $kit_lib]"
    }
  }
}

file mkdir $out_dir
set handle [open $out_dir/views.tcl w]
puts $handle [join $lines \n]
close $handle
puts "kit views: [llength $lines] files, platform [expr {$platform eq "" ? "none" : $platform}]"
