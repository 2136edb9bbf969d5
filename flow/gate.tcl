source flow/load.tcl
source flow/settings.tcl

# the finished database against the constraints given, with the stage's own
# extraction
set ::clock_tree_built 1
read_constraints
foreach view_corner $corners {
  foreach scene [corner_scenes $view_corner] {
    read_spef -corner $scene $build/final_$view_corner.spef
  }
}
source flow/slack_gate.tcl
