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

# logic as legalized (repair leaves new buffers where the timer put them, over macros too), the
# same cells that the reach check after placement takes: all but macros, taps, fill and spares
detailed_placement
set placed_spares [dict create]
foreach inst [spare_cells] { dict set placed_spares $inst 1 }
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [dict exists $placed_spares $inst] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  lappend logic [$inst getLocation]
}

# grid groups
# A level whose logic lies in bands around its blocks (spare_bands 1, the top) is tiled band by
# band: the margins between the blocks' hull and the core's edge are each cut into tiles whose
# half width and half height add up to no more than the planned reach, so that a group at a
# tile's middle reaches every corner of it. Other levels cut the whole core into square tiles of
# at most spare_pitch on a side.
set core [$block getCoreArea]
set plan_reach [expr {($spare_reach - $spare_reach_margin) * $dbu}]
set tile_boxes {}
if {$spare_bands} {
  set hull {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set edges [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {$hull eq ""} {
      set hull $edges
    } else {
      lassign $hull a b c d
      lassign $edges e f g h
      set hull [list [expr {min($a, $e)}] [expr {min($b, $f)}] [expr {max($c, $g)}] [expr {max($d, $h)}]]
    }
  }
  lassign $hull hull_x0 hull_y0 hull_x1 hull_y1
  set margins [list \
    [list [$core xMin] [$core yMin] [$core xMax] $hull_y0] \
    [list [$core xMin] $hull_y1 [$core xMax] [$core yMax]] \
    [list [$core xMin] $hull_y0 $hull_x0 $hull_y1] \
    [list $hull_x1 $hull_y0 [$core xMax] $hull_y1]]
  foreach margin $margins {
    lassign $margin x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    if {$width <= 0 || $height <= 0} continue
    set across [expr {min($width, $height)}]
    set along [expr {max($width, $height)}]
    # lanes across the band and tiles along it, fewest tiles whose corners stay within reach
    set best ""
    for {set lanes 1} {$lanes <= 8} {incr lanes} {
      set side [expr {$across / double($lanes)}]
      if {$side >= $plan_reach} continue
      set count [expr {int(ceil($along / (2.0 * $plan_reach - $side)))}]
      if {$best eq "" || $lanes * $count < [lindex $best 0] * [lindex $best 1]} {
        set best [list $lanes $count]
      }
    }
    lassign $best lanes count
    for {set lane 0} {$lane < $lanes} {incr lane} {
      for {set step 0} {$step < $count} {incr step} {
        if {$width >= $height} {
          set box [list [expr {$x0 + $step * $width / double($count)}] [expr {$y0 + $lane * $height / double($lanes)}] \
                        [expr {$x0 + ($step + 1) * $width / double($count)}] [expr {$y0 + ($lane + 1) * $height / double($lanes)}]]
        } else {
          set box [list [expr {$x0 + $lane * $width / double($lanes)}] [expr {$y0 + $step * $height / double($count)}] \
                        [expr {$x0 + ($lane + 1) * $width / double($lanes)}] [expr {$y0 + ($step + 1) * $height / double($count)}]]
        }
        lappend tile_boxes $box
      }
    }
  }
} else {
  set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / double($spare_pitch * $dbu)))}]
  set rows [expr {int(ceil(([$core yMax] - [$core yMin]) / double($spare_pitch * $dbu)))}]
  set tile_width [expr {([$core xMax] - [$core xMin]) / double($columns)}]
  set tile_height [expr {([$core yMax] - [$core yMin]) / double($rows)}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + $column * $tile_width}]
      set y [expr {[$core yMin] + $row * $tile_height}]
      lappend tile_boxes [list $x $y [expr {$x + $tile_width}] [expr {$y + $tile_height}]]
    }
  }
}
set tiles [dict create]
foreach point $logic {
  lassign $point x y
  set index 0
  foreach box $tile_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict incr tiles $index
      break
    }
    incr index
  }
}
set tile_floor [expr {$spare_tile_share * [llength $logic] / double([llength $tile_boxes])}]
set created 0
set grid_groups 0
dict for {index count} $tiles {
  if {$count < $tile_floor} continue
  lassign [lindex $tile_boxes $index] x0 y0 x1 y1
  lassign [clear_of_keepouts [expr {round(($x0 + $x1) / 2)}] [expr {round(($y0 + $y1) / 2)}]] x y
  incr created [llength [spare_group spare_t$index $spare_mix $x $y]]
  lappend spare_points [list $x $y]
  incr grid_groups
}
set sizes [lsort -unique [lmap box $tile_boxes { format "%.1f x %.1f" [expr {([lindex $box 2] - [lindex $box 0]) / $dbu}] [expr {([lindex $box 3] - [lindex $box 1]) / $dbu}] }]]
puts "spares: $created cells in $grid_groups grid groups of [llength $tile_boxes] tiles ($sizes um), [llength $logic] logic cells"

# Logic out of reach of the grid, beside the keep-outs, gets groups of its own, each at the
# median of the cells out of reach near the first such cell, until every cell is within the
# planned reach. The planned reach
# keeps a margin for the cells that legalization and repair move later.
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

# A spare flop joins the nearest clock leaf in metal, and the tree puts leaves where the registers
# are. Where a level's groups lie in areas without registers (the top's west and east strips), each
# spare flop farther than spare_flop_reach from every register goes beside the nearest register,
# and a fix there takes its flop from that band.
if {[info exists spare_flop_reach]} {
  set registers {}
  set group_cells [dict create]
  foreach inst [spare_cells] { dict set group_cells $inst 1 }
  foreach inst [$block getInsts] {
    if {[dict exists $group_cells $inst] || [[$inst getMaster] isBlock]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    lappend registers [$inst getLocation]
  }
  set limit [expr {$spare_flop_reach * $dbu}]
  set moved 0
  foreach inst [dict keys $group_cells] {
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set best ""
    set gap 1e18
    foreach point $registers {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$distance < $gap} { set gap $distance; set best $point }
    }
    if {$best eq "" || $gap <= $limit} continue
    $inst setLocation {*}$best
    incr moved
  }
  puts "spares: $moved spare flops moved beside the nearest register, farther than $spare_flop_reach um from every one"
}
global_connect

# Spares are legalized with the rest of the placement and then locked, so that repair and ECO
# stages leave them where they stand.
detailed_placement
foreach inst [spare_cells] { $inst setPlacementStatus LOCKED }
