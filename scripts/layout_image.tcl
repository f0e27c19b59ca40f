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

save_image -width 240 $::env(IMAGE_PNG)
