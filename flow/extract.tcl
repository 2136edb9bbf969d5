# Extraction of a routed database, shared by the ECO and finish stages
# The cut layers take the kit's resistances from the technology LEF, as
# sign-off's extraction does; estimates made after this, such as those of an
# ECO's new wires, take them too. One extraction gives the typical SPEF, and
# each other corner's is the same with its capacitance unit scaled, as
# sign-off writes its corners. Each scene of the session reads its corner's.

source $kit_dir/extraction_rc.tcl
define_process_corner -ext_model_index 0 X

proc write_corner_spef {nominal path scale} {
  set in [open $nominal]
  set out [open $path w]
  set found 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
      puts $out "*C_UNIT $scale PF"
      set found 1
      break
    }
    puts $out $line
  }
  if {!$found} {
    close $in
    close $out
    error "no capacitance unit line in $nominal"
  }
  fcopy $in $out
  close $in
  close $out
}

proc extract_spef {base} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef ${base}_typ.spef
  foreach spef_corner {slow fast} {
    write_corner_spef ${base}_typ.spef ${base}_$spef_corner.spef [dict get $::corner_cap_scale $spef_corner]
  }
  foreach view_corner $::corners {
    foreach scene [corner_scenes $view_corner] {
      read_spef -corner $scene ${base}_$view_corner.spef
    }
  }
}
