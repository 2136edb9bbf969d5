# Extraction of a routed database, shared by the ECO and finish stages
# The cut layers take the kit's resistances from the technology LEF, as
# sign-off's extraction does; estimates made after this, such as those of an
# ECO's new wires, take them too. One SPEF is written and read at every
# corner of the session.

source $kit_dir/extraction_rc.tcl
define_process_corner -ext_model_index 0 X

proc extract_spef {spef} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $spef
  foreach view_corner $::corners {
    read_spef -corner $view_corner $spef
  }
}
