# floorplan picture of a layout: DEF, output PNG, width and extra LEFs from the environment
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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAMs inside the partitions
# A partition's abstract hides its SRAMs, so they are copied from the partition's own DEF
# over each instance, for the picture alone. Every partition is placed R0.
foreach inst [$block getInsts] {
  set partition_def build/[[$inst getMaster] getName]/final.def
  if {![file exists $partition_def]} continue
  lassign [$inst getLocation] origin_x origin_y
  set stream [open $partition_def]
  while {[gets $stream line] >= 0} {
    if {[string match "END COMPONENTS*" $line]} break
    if {[regexp {^\s*- (\S+) (fakeram\S*) \+ \S+ \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master x y orient]} {
      set sram [odb::dbInst_create $block [[ord::get_db] findMaster $master] "[$inst getName]/$name"]
      $sram setOrient [dict get {N R0 S R180 FN MY FS MX} $orient]
      $sram setLocation [expr {$origin_x + $x}] [expr {$origin_y + $y}]
      $sram setPlacementStatus FIRM
    }
  }
  close $stream
}

# wires, supply straps, obstructions and the viewer's own names are left out
foreach control {Layers/* Nets/Signal Nets/Clock Nets/Power Nets/Ground Blockages/Placement Blockages/Routing
                 Misc/Instances/Names Misc/Instances/Pins {Misc/Scale bar}} {
  gui::set_display_controls $control visible false
}

# SRAMs in red, the level's own logic cells in cyan, partitions by name, spare cells in yellow
# with a yellow cross on each group, whose cells would otherwise be a pixel wide at the top
set groups [dict create]
set marked [dict create]
if {[info exists ::env(IMAGE_MARK)]} {
  set stream [open $::env(IMAGE_MARK)]
  foreach name [split [string trim [read $stream]] \n] { dict set marked $name 1 }
  close $stream
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $marked [$inst getName]]} {
    # cells that a change took or rewired, in magenta with a cross each
    gui::highlight_inst [$inst getName] 5
    lassign [$inst getLocation] x y
    add_label -position [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -anchor center -color magenta -size 8 "x"
  } elseif {[regexp {^(spare_[^_]+)_} [$inst getName] -> group]} {
    gui::highlight_inst [$inst getName] 1
    dict lappend groups $group [$inst getLocation]
  } elseif {[string match fakeram* [$master getName]]} {
    gui::highlight_inst [$inst getName] 4
  } elseif {[$master isBlock]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMax] / double($dbu) - 20}]
    add_label -position [list $x $y] -anchor center -color white -size 14 [$inst getName]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    gui::highlight_inst [$inst getName] 2
  }
}

dict for {group points} $groups {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]) / $dbu}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]) / $dbu}]
  add_label -position [list $x $y] -anchor center -color yellow -size 10 "+"
}
puts "image: [dict size $groups] spare groups"

# the whole die, which the viewer does not fit by itself in a session without a window
set die [$block getDieArea]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 720}]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width $width $::env(IMAGE_PNG)
