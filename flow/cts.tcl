source flow/setup.tcl
read_db $build/placed.odb
read_constraints
set block [ord::get_db_block]

# the SRAM clock pins leave the net while the tree is built and join a register leaf afterwards,
# because the tree builder would give them a tree of their own, clocked far from their flops
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin [$pin getNet]
  $pin disconnect
}

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter {*}[env_words CTS_ARGS]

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

# each SRAM gets a buffer of its own beside its clock pin, a sibling of the nearest ungated leaf
# buffer, so that it is clocked as the registers of that leaf are
set index 0
foreach {pin root} $sram_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  set distance 1e18
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    set output [$inst findITerm Y]
    set leaf [$output getNet]
    if {$leaf eq "NULL" || ![string match clknet_leaf* [$leaf getName]] || ![ungated_leaf $leaf]} continue
    lassign [$inst getLocation] bx by
    set gap [expr {abs($bx - $x) + abs($by - $y)}]
    if {$gap < $distance} {
      set distance $gap
      set best $inst
    }
  }
  set branch [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_sram_$index"]
  [$buffer findITerm A] connect $branch
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$x - round(2.0 * [$block getDbUnitsPerMicron])}] $y
  $buffer setPlacementStatus PLACED
  puts "cts: [[$pin getInst] getName] clocked beside [$best getName] from [$branch getName]"
  incr index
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
