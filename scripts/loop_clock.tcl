# The NCO loop's clock: the leaf nets of its 80 phase and remainder registers and the branches that
# feed those leaves. DB names the channel's database. Fails unless every loop register hangs under
# one branch, as the clock tree stage builds it from release 1.3.
read_db $::env(DB)
set block [ord::get_db_block]
set leaves [dict create]
set branches [dict create]
set registers 0
foreach inst [$block getInsts] {
  if {![regexp {^u_loop\.(phase|remainder)\\?\[} [$inst getName]]} continue
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "loop clock: [$inst getName] has no clock" }
  incr registers
  set net [$pin getNet]
  dict incr leaves [$net getName]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "loop clock: leaf [$net getName] has no driver" }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { dict incr branches [[$iterm getNet] getName] }
  }
}
puts "loop clock: $registers registers on [dict size $leaves] leaves ([join [lmap {name count} $leaves {string cat $name " " $count}] {, }])"
puts "loop clock: branches [join [lmap {name count} $branches {string cat $name " " $count}] {, }]"
if {$registers != 80} { error "loop clock: $registers loop registers, not 80" }
if {[dict size $branches] != 1} { error "loop clock: the loop's registers hang under [dict size $branches] branches, not one" }
puts "loop clock: PASS, one branch"
