proc scan_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}

proc scan_port_net {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [scan_net $block $port]
    $bterm connect $net
  }
  return $net
}

proc scan_excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# flops become their scan twins under the same name, so that registers still pair with the RTL
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_port_net $block scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> drive flavour]} continue
    set name [$inst getName]
    if {[scan_excluded $name]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan twins"
}

# location order: bands of rows, alternating in x
proc scan_order {flops band} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $dbu))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# the port a clock net comes from, through buffers and clock gates
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set next ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} { set next [$iterm getNet] }
    }
    if {$next eq "" || $next eq "NULL"} { return [$net getName] }
    set net $next
  }
}

proc scan_stitch {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set lockup [$db findMaster DLLx1_ASAP7_75t_R]

  # scan flops by root clock and by clock net
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} continue
    dict lappend domains [clock_root $clock] [$clock getName] $inst
  }

  set latches 0
  foreach {root chains first_chain} $::scan_chains {
    # clock nets from north to south, each in bands of rows
    set nets {}
    foreach {name inst} [dict get $domains $root] { dict lappend nets $name $inst }
    set ranked {}
    dict for {name flops} $nets {
      set sum 0
      foreach inst $flops { incr sum [lindex [$inst getLocation] 1] }
      lappend ranked [list [expr {-$sum / [llength $flops]}] $name]
    }
    set order {}
    foreach entry [lsort -integer -index 0 $ranked] {
      lappend order {*}[scan_order [dict get $nets [lindex $entry 1]] 10.8]
    }

    # equal chains, each cut from the ordered list
    set count [llength $order]
    for {set chain 0} {$chain < $chains} {incr chain} {
      set index [expr {$first_chain + $chain}]
      set first [expr {$chain * $count / $chains}]
      set last [expr {($chain + 1) * $count / $chains - 1}]
      set source [scan_port_net $block "scan_in\[$index\]"]
      set source_clock ""
      foreach inst [lrange $order $first $last] {
        set clock [[$inst findITerm CLK] getNet]
        # a lock-up latch holds the bit for half a cycle where the chain passes to another clock branch
        if {$source_clock ne "" && $source_clock ne $clock} {
          set latch [odb::dbInst_create $block $lockup "scan_lockup_$latches"]
          [$latch findITerm D] connect $source
          [$latch findITerm CLK] connect $source_clock
          set source [odb::dbNet_create $block "scan_lockup_${latches}_q"]
          [$latch findITerm Q] connect $source
          $latch setLocation {*}[$inst getLocation]
          $latch setPlacementStatus PLACED
          incr latches
        }
        [$inst findITerm SI] connect $source
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block "[$inst getName]_scan"] }
        set source [$output getNet]
        set source_clock $clock
      }

      # the RTL ties scan_out low until here
      set port [$block findBTerm "scan_out\[$index\]"]
      set tied [$port getNet]
      $port disconnect
      if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
        odb::dbNet_destroy $tied
      }
      $port connect $source
      puts "scan: chain $index on $root has [expr {$last - $first + 1}] flops"
    }
  }
  puts "scan: $latches lock-up latches"
}
