set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spare inputs are tied, clock pins included, so spare flops load no clock leaf and draw no
# clock power. An ECO puts a spare flop on the nearest leaf, as revision 2 does.
proc spare_group {name cells x y} {
  global db block
  set low_tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] "${name}_tie"]
  set low [odb::dbNet_create $block "${name}_low"]
  [$low_tie findITerm L] connect $low
  set members [list $low_tie]
  set high ""
  set index 0
  foreach cell $cells {
    set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] "${name}_$index"]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      # set pins stay inactive, so that a spare with a reset is held in reset
      if {[[$iterm getMTerm] getName] eq "SETN"} {
        if {$high eq ""} {
          set high_tie [odb::dbInst_create $block [$db findMaster TIEHIx1_ASAP7_75t_R] "${name}_tie_high"]
          set high [odb::dbNet_create $block "${name}_high"]
          [$high_tie findITerm H] connect $high
          lappend members $high_tie
        }
        $iterm connect $high
      } else {
        $iterm connect $low
      }
    }
    lappend members $inst
    incr index
  }
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set_dont_touch [lmap inst $members { $inst getName }]
  set_dont_touch [lmap net [concat $low $high] { $net getName }]
  return $members
}

# areas that take no spare group: macros with their halo, placement blockages, regions
set keepouts {}
set halo [expr {round($sram_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# a point inside a keep-out goes to the nearest point outside it
proc clear_of_keepouts {x y} {
  global keepouts dbu
  set margin [expr {round(1.0 * $dbu)}]
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set choices [list [list [expr {$x - $x0}] [expr {$x0 - $margin}] $y] [list [expr {$x1 - $x}] [expr {$x1 + $margin}] $y] \
                        [list [expr {$y - $y0}] $x [expr {$y0 - $margin}]] [list [expr {$y1 - $y}] $x [expr {$y1 + $margin}]]]
      lassign [lindex [lsort -integer -index 0 $choices] 0] gap x y
      set moved 1
    }
    if {!$moved} break
  }
  return [list $x $y]
}

# the NCO loop's own row, below its region
set spare_points {}
if {$spare_loop_groups > 0} {
  set box [lindex [[$block findRegion nco_loop] getBoundaries] 0]
  set left [$box xMin]
  set width [expr {[$box xMax] - $left}]
  set below [expr {[$box yMin] - round(2.16 * $dbu)}]
  set loop_cells 0
  for {set group 0} {$group < $spare_loop_groups} {incr group} {
    set x [expr {$left + $group * $width / $spare_loop_groups}]
    incr loop_cells [llength [spare_group spare_${group} $spare_loop_mix $x $below]]
    lappend spare_points [list $x $below]
  }
  puts "spares: $loop_cells cells in $spare_loop_groups groups below the NCO loop"
}

# logic as placed
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} [$master getName]]} continue
  lappend logic [$inst getLocation]
}

# grid groups
# The core is cut into tiles of at most spare_pitch on a side, and each tile that holds logic
# gets one group at its middle, or beside the keep-out that covers the middle. Tiles that hold
# only a few cells are left to the groups beside the keep-outs below.
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set columns [expr {int(ceil(([$core xMax] - $core_x) / double($spare_pitch * $dbu)))}]
set rows [expr {int(ceil(([$core yMax] - $core_y) / double($spare_pitch * $dbu)))}]
set tile_width [expr {([$core xMax] - $core_x) / double($columns)}]
set tile_height [expr {([$core yMax] - $core_y) / double($rows)}]
set tiles [dict create]
foreach point $logic {
  lassign $point x y
  set column [expr {min($columns - 1, int(($x - $core_x) / $tile_width))}]
  set row [expr {min($rows - 1, int(($y - $core_y) / $tile_height))}]
  dict incr tiles "$column $row"
}
set tile_floor [expr {$spare_tile_share * [llength $logic] / double($columns * $rows)}]
set created 0
set grid_groups 0
dict for {tile count} $tiles {
  if {$count < $tile_floor} continue
  lassign $tile column row
  set x [expr {round($core_x + ($column + 0.5) * $tile_width)}]
  set y [expr {round($core_y + ($row + 0.5) * $tile_height)}]
  lassign [clear_of_keepouts $x $y] x y
  incr created [llength [spare_group spare_c${column}r${row} $spare_mix $x $y]]
  lappend spare_points [list $x $y]
  incr grid_groups
}
puts "spares: $created cells in $grid_groups grid groups, tiles of [format %.2f [expr {$tile_width / $dbu}]] x [format %.2f [expr {$tile_height / $dbu}]] um, [llength $logic] logic cells"

# Logic out of reach of the grid, beside the keep-outs, gets groups of its own, each at the
# median of the cells out of reach near the first such cell, until every cell is within the
# planned reach. The planned reach
# keeps a margin for the cells that legalization and repair move later.
set plan_reach [expr {($spare_reach - $spare_reach_margin) * $dbu}]
set nearest {}
foreach point $logic {
  lassign $point x y
  set gap 1e18
  foreach group $spare_points {
    set gap [expr {min($gap, abs([lindex $group 0] - $x) + abs([lindex $group 1] - $y))}]
  }
  lappend nearest $gap
}
set extra_groups 0
set unreachable 0
while {1} {
  set first -1
  set index 0
  foreach gap $nearest {
    if {$gap > $plan_reach} {
      set first $index
      break
    }
    incr index
  }
  if {$first < 0} break
  lassign [lindex $logic $first] first_x first_y
  set xs {}
  set ys {}
  foreach point $logic gap $nearest {
    lassign $point x y
    if {$gap > $plan_reach && abs($x - $first_x) + abs($y - $first_y) <= $plan_reach} {
      lappend xs $x
      lappend ys $y
    }
  }
  set middle [expr {[llength $xs] / 2}]
  lassign [clear_of_keepouts [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]] x y
  incr created [llength [spare_group spare_e$extra_groups $spare_mix $x $y]]
  lappend spare_points [list $x $y]
  incr extra_groups
  set updated {}
  foreach point $logic gap $nearest {
    lappend updated [expr {min($gap, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
  }
  set nearest $updated
  # a cell that even a group of its own cannot reach is left to the check after placement
  if {[lindex $nearest $first] > $plan_reach} {
    lset nearest $first 0
    incr unreachable
  }
}
puts "spares: $created cells in $grid_groups grid groups and $extra_groups groups beside keep-outs, $unreachable cells out of reach"
global_connect

# Spares are legalized with the rest of the placement and then locked, so that repair and ECO
# stages leave them where they stand.
detailed_placement
foreach inst [spare_cells] { $inst setPlacementStatus LOCKED }
