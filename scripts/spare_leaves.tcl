# Distance from each spare flop to the nearest clock leaf buffer of the level's final layout, the
# wire that a fix taking the flop would add to the clock. DESIGN names the level and BUILD its
# folder (default build/DESIGN); the spares are those of the folder's spares.txt. A report, not a
# check: it prints the farthest flop and how many lie beyond REACH um (default 26).
set design $::env(DESIGN)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$design"}]
set reach [expr {[info exists ::env(REACH)] ? $::env(REACH) : 26.0}]
read_db $build/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set spares {}
set stream [open $build/spares.txt]
while {[gets $stream line] >= 0} {
  if {[llength $line]} { lappend spares [lindex $line 0] }
}
close $stream

# leaf buffers: clock buffers whose output net reaches a register's clock pin
set leaves {}
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  foreach iterm [[$output getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend leaves [$inst getLocation]
      break
    }
  }
}
if {![llength $leaves]} { error "spare leaves: no clock leaf buffer in $build/final.odb" }

set flops 0
set beyond 0
set worst 0
set worst_name ""
foreach name $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "spare leaves: $name of $build/spares.txt is not in the layout" }
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} continue
  incr flops
  lassign [$inst getLocation] x y
  set nearest 1e18
  foreach point $leaves {
    set nearest [expr {min($nearest, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
  }
  set nearest [expr {$nearest / double($dbu)}]
  if {$nearest > $reach} { incr beyond }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name $name
  }
}
puts [format "spare leaves %s: %d spare flops, %d leaf buffers, farthest %.1f um from a leaf (%s), %d beyond %.0f um" \
  $design $flops [llength $leaves] $worst $worst_name $beyond $reach]
