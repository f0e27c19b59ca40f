set block [ord::get_db_block]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap offset
# The M7 straps are counted from the west edge of u_chan0, so that every
# partition column meets VDD and VSS at the same offsets.
set first_column ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dpd_channel" && ($first_column eq "" || [lindex [$inst getLocation] 0] < [lindex [$first_column getLocation] 0])} {
        set first_column $inst
    }
}
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set column_left [ord::dbu_to_microns [lindex [$first_column getLocation] 0]]
set strap_offset [expr {fmod($column_left + $supply_vdd_offset - $core_left, $supply_pitch)}]

# top grid
# M7 carries the supply over the whole die and is the top's own pin layer.
# M5 and M6 only feed the rows in the bands and channels, and pdngen trims
# them where a partition lies.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {$supply_pitch / 2}] -offset [expr {$strap_offset + 1.2}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $supply_width -spacing [expr {$supply_vss_offset - $supply_vdd_offset - $supply_width}] \
    -pitch $supply_pitch -offset $strap_offset -starts_with POWER -extend_to_boundary

# V6 cuts at the default spacing break the deck's V6 rule, so they are spread
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}

# partitions
# Each partition's supply pins are full-width M6 straps. The top's M7 straps
# drop onto them wherever they cross.
define_pdn_grid -name partitions -macro -cells $block_names -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

# feed points where the chip's supply layer crosses the M7 straps, written for signoff's power.sources
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set sources [open $build/power_sources.toml w]
foreach net {VDD VSS} {
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
            if {[$wire getDY] < [$die dy]} continue
            set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
            for {set y [expr {$supply_source_pitch / 2}]} {$y < [$die dy] / double($dbu)} {set y [expr {$y + $supply_source_pitch}]} {
                lappend points [format {["M7", %.3f, %.3f]} $x $y]
            }
        }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources
