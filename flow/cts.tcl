source flow/setup.tcl
read_db $build/placed.odb
read_constraints
set block [ord::get_db_block]

# Sinks that join a register leaf after the tree is built, as siblings of the nearest ungated leaf
# buffer, so that they are clocked as the registers of that leaf are:
# - each SRAM's clock gate (the gate that drives a macro's clock pin), since the tree builder would
#   give the macros a tree of their own, clocked far from their flops;
# - the NCO loop's phase and remainder registers (loop_registers), in groups of at most
#   cts_cluster_size on leaf buffers of their own under one branch, so that the loop's launch and
#   capture share all of the tree but its last buffer wherever placement puts the loop.
proc ungated_leaf {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 1 }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} { return 0 }
    set input {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    if {$input eq "" || $input eq "NULL"} { return 1 }
    set net $input
  }
}

proc macro_clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    foreach iterm [$gated getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { lappend gates $inst; break }
    }
  }
  return $gates
}
set gate_clocks {}
foreach gate [macro_clock_gates] {
  set pin [$gate findITerm CLK]
  lappend gate_clocks $pin
  $pin disconnect
}
set loop_clocks {}
if {[info exists loop_registers]} {
  foreach inst [$block getInsts] {
    if {![regexp $loop_registers [$inst getName]]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || ![ungated_leaf [$pin getNet]]} continue
    lappend loop_clocks $pin
    $pin disconnect
  }
  puts "cts: [llength $loop_clocks] loop registers held out of the tree"
}

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter {*}[env_words CTS_ARGS]


# the leaf buffers of the ungated tree: clock buffers whose output reaches a register's clock pin
# directly (the builder's names do not tell a leaf from a branch)
set full_leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm Y] getNet]
  if {$leaf eq "NULL" || [$leaf getSigType] ne "CLOCK" || ![ungated_leaf $leaf]} continue
  foreach iterm [$leaf getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "CLK" && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend full_leaves $inst
      break
    }
  }
}
puts "cts: [llength $full_leaves] leaf buffers of the ungated tree"

# the nearest of them to a point
proc nearest_leaf {x y} {
  set best ""
  set distance 1e18
  foreach inst $::full_leaves {
    lassign [$inst getLocation] bx by
    set gap [expr {abs($bx - $x) + abs($by - $y)}]
    if {$gap < $distance} {
      set distance $gap
      set best $inst
    }
  }
  return $best
}

# each SRAM's clock gate stands beside the macro's clock pin (placement put it there) and takes the
# place of a leaf buffer: its clock comes from the branch that feeds the nearest ungated leaf
foreach pin $gate_clocks {
  set gate [$pin getInst]
  lassign [$gate getLocation] x y
  set best [nearest_leaf $x $y]
  set branch [[$best findITerm A] getNet]
  $pin connect $branch
  # a gate as strong as a leaf buffer, since the macro's clock pin alone is 25 fF
  $gate swapMaster [[ord::get_db] findMaster $sram_gate_master]
  puts "cts: [$gate getName] ($sram_gate_master) clocked beside [$best getName] from [$branch getName]"
}

# the loop's registers on leaf buffers of their own, all fed from the branch of the leaf buffer
# nearest their centre
if {[llength $loop_clocks]} {
  set xs {}
  set ys {}
  foreach pin $loop_clocks {
    lassign [[$pin getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best [nearest_leaf $centre_x $centre_y]
  set branch [[$best findITerm A] getNet]
  # groups in rows of the loop's placement, bottom to top and west to east
  set ordered [lsort -command {apply {{a b} {
    lassign [[$a getInst] getLocation] ax ay
    lassign [[$b getInst] getLocation] bx by
    expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
  }}} $loop_clocks]
  set groups [expr {int(ceil([llength $ordered] / double($cts_cluster_size)))}]
  set size [expr {int(ceil([llength $ordered] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $ordered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_loop_$group"]
    [$buffer findITerm A] connect $branch
    set net [odb::dbNet_create $block "clknet_loop_$group"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set xs {}
    set ys {}
    foreach pin $members {
      $pin connect $net
      lassign [[$pin getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
  }
  puts "cts: [llength $loop_clocks] loop registers on $groups leaf buffers of their own, fed from [$branch getName] beside [$best getName]"
}
global_connect
detailed_placement

# port budgets follow the tree from here on
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
hook POST_CTS_TCL

estimate_parasitics -placement
report_stage cts_built
repair_setup $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement
trim_slvt $slvt_limit $slvt_spare [expr {$setup_margin / 2.0}]

estimate_parasitics -placement
spare_check cts
report_stage cts
save_stage cts
