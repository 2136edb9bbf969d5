set level $env(LEVEL)
set build $env(BUILD_DIR)/$level
source $env(KIT_DIR)/views.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach macro $env(MACROS) {
  read_lef $macro_lef($macro)
}
foreach block $env(BLOCKS) {
  read_lef $env(BUILD_DIR)/$block/views/$block.lef
}
# the placed level by default, or the routed one with PICTURE_STAGE=final
set picture_stage [expr {[info exists env(PICTURE_STAGE)] ? $env(PICTURE_STAGE) : "place"}]
set picture_name [dict get {place placed final routed} $picture_stage]
read_def $build/$picture_stage.def

# The Metal1 rails would cover every cell at this scale, so they are taken
# out of this session's copy before the picture is drawn.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "Metal1"} {
        odb::dbSBox_destroy $box
      }
    }
  }
}

save_image -resolution [dict get {azi_part 2.0 azi_top 3.0} $level] [file normalize runs/${level}_${picture_name}.png]
