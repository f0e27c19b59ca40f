# spare cells for a functional ECO beside the NCO loop
# gates are dont_touch so that repair leaves them; flops stay free because the tree builder stops at a dont_touch sink
set spare_gates {NAND2xp5 NAND2xp5 NOR2xp33 NOR2xp33 INVx1 INVx1 XOR2xp5 XNOR2xp5 AOI22xp5 OAI21xp5 AO21x1 MAJIxp5 BUFx2}
set spare_flops {SDFHx1 SDFHx1}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [lindex [[$block findRegion nco_loop] getBoundaries] 0]
set left [$box xMin]
set width [expr {[$box xMax] - $left}]
set below [expr {[$box yMin] - round(2.16 * $dbu)}]

set created 0
for {set group 0} {$group < $spare_groups} {incr group} {
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] "spare_${group}_tie"]
  set low [odb::dbNet_create $block "spare_${group}_low"]
  [$tie findITerm L] connect $low
  set x [expr {$left + $group * $width / $spare_groups}]
  set index 0
  foreach cell [concat $spare_gates $spare_flops] {
    set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] "spare_${group}_$index"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $low }
    }
    $inst setLocation $x [expr {$below - ($index % 4) * round(0.27 * $dbu)}]
    $inst setPlacementStatus PLACED
    if {$cell ni $spare_flops} { set_dont_touch [$inst getName] }
    incr index
    incr created
  }
  $tie setLocation $x $below
  $tie setPlacementStatus PLACED
  set_dont_touch [list [$tie getName] [$low getName]]
}
global_connect
puts "spares: $created cells in $spare_groups groups"
