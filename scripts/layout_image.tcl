# picture of a layout: DEF, output PNG and extra LEFs from the environment
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach lef [expr {[info exists ::env(IMAGE_LEFS)] ? $::env(IMAGE_LEFS) : ""}] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# layers left out of the picture, such as the top's M7 straps over the partitions
foreach layer [expr {[info exists ::env(IMAGE_HIDDEN_LAYERS)] ? $::env(IMAGE_HIDDEN_LAYERS) : ""}] {
  gui::set_display_controls "Layers/$layer" visible false
}

# the whole die, which the viewer does not fit by itself in a session without a window
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 240 $::env(IMAGE_PNG)
