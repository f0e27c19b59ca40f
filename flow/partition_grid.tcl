add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps, ending on M6 straps that are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35
# one more VDD strap along the west edge, because the pattern puts VDD's first M5 strap 4.05 um in
# from the west core edge and the row ends would draw their current along the M1 and M2 rails
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 0.54 -nets VDD -number_of_straps 1
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7 -extend_to_boundary
# one more VDD strap over the bottom rows, because the pattern leaves VDD's lowest strap 8.1 um above
# the south core edge, where the channel's DAC output stage stands
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 0.81 -nets VDD -number_of_straps 1 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs: M5 straps across their M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo 1.08
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 1.32 -pitch 2.88 -offset 0.36
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# feed points where the top's M7 straps cross the M6 pins, one strap a line, for signoff's power.sources
set sources [open $build/power_sources.toml w]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach {net offset} [list VDD $supply_vdd_offset VSS $supply_vss_offset] {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} continue
      if {[$wire getDX] < round(($die_width - 0.1) * $dbu)} continue
      set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
      set points {}
      for {set x $offset} {$x < $die_width} {set x [expr {$x + $supply_pitch}]} {
        lappend points [format {["M6", %.3f, %.3f]} $x $y]
      }
      lappend straps "  [join $points {, }]"
    }
  }
  puts $sources "sources.$net = \[\n[join $straps ",\n"],\n\]"
}
close $sources
