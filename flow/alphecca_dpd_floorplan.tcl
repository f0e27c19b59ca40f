set block [ord::get_db_block]

proc um {dbu} { ord::dbu_to_microns $dbu }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc on_track {value offset pitch} { expr {$offset + round(($value - $offset) / $pitch) * $pitch} }

# partitions
set by_name {}
set estimator ""
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        dpd_channel { dict set by_name [$inst getName] $inst }
        dpd_estimator { set estimator $inst }
    }
}
set channels [lmap name [lsort -dictionary [dict keys $by_name]] { dict get $by_name $name }]
if {[llength $channels] != 4 || $estimator eq ""} {
    error "floorplan: needs four dpd_channel and one dpd_estimator instance, found [llength $channels] and '$estimator'"
}

set channel_master [[lindex $channels 0] getMaster]
set estimator_master [$estimator getMaster]
set channel_width [um [$channel_master getWidth]]
set estimator_width [um [$estimator_master getWidth]]
set partition_height [um [$channel_master getHeight]]
if {[um [$estimator_master getHeight]] != $partition_height} {
    error "floorplan: dpd_estimator is [um [$estimator_master getHeight]] um tall and dpd_channel $partition_height um"
}

# column pitch
# The column pitch is a whole number of M7 supply pitches, so every channel
# copy and the estimator see the same strap crossings.
set column_pitch [snap_up [expr {$channel_width + $floorplan_channel_min}] $supply_pitch]
set channel_gap [expr {$column_pitch - $channel_width}]
if {$channel_gap > $floorplan_channel_max + 1e-6} {
    error "floorplan: channels of $channel_gap um exceed $floorplan_channel_max um"
}

# outline
# Partition origins lie on a 0.192 um grid, which puts their M4 to M7 tracks
# on those of the top.
set partition_x [snap_up [expr {$core_margin + $floorplan_west_strip}] 0.192]
set partition_y [snap_up [expr {$core_margin + $floorplan_south_band}] 0.192]
set estimator_x [expr {$partition_x + 4 * $column_pitch}]
set die_width [expr {$estimator_x + $estimator_width + $floorplan_east_strip + $core_margin}]
set die_height [expr {$partition_y + $partition_height + $floorplan_north_band + $core_margin}]

# The width is taken in 8 nm steps so that width / 1.6 stays on the 1 nm grid.
# Height that the ratio adds goes to the north band, and width that it adds
# is split between the west and east strips, which keeps the row centred.
set row_width $die_width
set die_width [snap_up [expr {max($die_width, $floorplan_aspect * $die_height)}] 0.008]
set die_height [expr {round($die_width / $floorplan_aspect * 1000) / 1000.0}]
set partition_x [expr {$partition_x + floor(($die_width - $row_width) / 2 / 0.192) * 0.192}]
set estimator_x [expr {$partition_x + 4 * $column_pitch}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# partition placement
set column 0
foreach inst $channels {
    place_macro -macro_name [$inst getName] -orientation R0 -exact \
        -location [list [expr {$partition_x + $column * $column_pitch}] $partition_y]
    incr column
}
place_macro -macro_name [$estimator getName] -orientation R0 -exact -location [list $estimator_x $partition_y]
foreach inst [concat $channels [list $estimator]] {
    $inst setPlacementStatus FIRM
}

# plain channels
# The channels between partitions take wires only, so their rows go. Repair
# would otherwise put repeaters there and pull the pass-through and the band
# nets into them.
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
set channel_boxes {}
foreach left [lrange $channels 0 end] right [concat [lrange $channels 1 end] [list $estimator]] {
    lappend channel_boxes [list [[$left getBBox] xMax] [[$left getBBox] yMin] [[$right getBBox] xMin] [[$left getBBox] yMax]]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach channel $channel_boxes {
        lassign $channel left low right high
        if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMax] > $low && [$box yMin] < $high} {
            odb::dbRow_destroy $row
            break
        }
    }
}

# port pins
set taken {}
proc place_port {name layer x y} {
    global taken die_width die_height
    set key [format "%s:%.3f:%.3f" $layer $x $y]
    if {[dict exists $taken $key]} {
        error "floorplan: $name and [dict get $taken $key] both want $key"
    }
    dict set taken $key $name
    # the location is the centre of the pin shape, which ends on the die edge
    if {$x == 0 || $x == $die_width} {
        set size {0.192 0.024}
        set x [expr {$x == 0 ? 0.096 : $die_width - 0.096}]
    } else {
        set size [list [expr {$layer eq "M7" ? 0.032 : 0.024}] 0.192]
        set y [expr {$y == 0 ? 0.096 : $die_height - 0.096}]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -placed_status
}

# The partition pin that a port feeds or is fed by, through at most two
# single-input cells (port buffers).
proc partition_pin {port} {
    set net [$port getNet]
    for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach term [$net getITerms] {
            set master [[$term getInst] getMaster]
            if {[$master isBlock]} { return $term }
            set others {}
            foreach other [[$term getInst] getITerms] {
                if {[$other getSigType] eq "SIGNAL" && $other ne $term} { lappend others $other }
            }
            if {[llength $others] == 1 && [[lindex $others 0] getNet] ne "NULL"} {
                set next [[lindex $others 0] getNet]
            }
        }
        set net $next
    }
    return ""
}

proc pin_centre {term} {
    lassign [[$term getInst] getLocation] inst_x inst_y
    set box [[lindex [[$term getMTerm] getMPins] 0] getBBox]
    list [um [expr {$inst_x + ([$box xMin] + [$box xMax]) / 2}]] [um [expr {$inst_y + ([$box yMin] + [$box yMax]) / 2}]]
}

# samples, hop, dac words and feedback
# Each of these ports stands on the track of the partition pin that it
# serves, so its wire runs straight across the band.
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![regexp {^(smp|hop|dac|fb_)} $name]} continue
    set term [partition_pin $port]
    if {$term eq ""} {
        error "floorplan: port $name reaches no partition pin"
    }
    lassign [pin_centre $term] x y
    switch -glob $name {
        fb_* { place_port $name M4 $die_width $y }
        dac* { place_port $name M5 $x 0 }
        default { place_port $name M5 $x $die_height }
    }
}

# clocks
proc free_m5_track {x y} {
    global taken
    set base [on_track $x 0.012 0.048]
    for {set step 0} {$step < 200} {incr step} {
        foreach candidate [list [expr {$base + $step * 0.048}] [expr {$base - $step * 0.048}]] {
            if {![dict exists $taken [format "M5:%.3f:%.3f" $candidate $y]]} { return $candidate }
        }
    }
    error "floorplan: no free M5 track near $x"
}
place_port clk_tx M5 [free_m5_track [expr {$die_width / 2}] $die_height] $die_height
place_port clk_rx M5 [free_m5_track [expr {$die_width / 2}] 0] 0

# packet lanes
# The lanes enter above the channel between u_chan1 and u_chan2, where no
# partition pin lies beneath, two M5 tracks apart.
set lanes {}
foreach port [$block getBTerms] {
    if {[string match cfg_* [$port getName]]} { lappend lanes [$port getName] }
}
set lanes [lsort -dictionary $lanes]
set middle [expr {$partition_x + 2 * $column_pitch - $channel_gap / 2}]
set x [on_track [expr {$middle - [llength $lanes] * 0.048}] 0.012 0.048]
foreach name $lanes {
    place_port $name M5 $x $die_height
    set x [expr {$x + 0.096}]
}

# pass-through bus
# Bit i of rxp_in and rxp_out share one M7 track, so the wire between the two
# stages runs straight over the partitions. The bits are spread evenly over
# the wide gaps between the M7 supply pairs, four tracks apart, and the bus is
# centred to keep the fan-out of rxp_in_valid short. Only gaps that lie wholly
# over a partition are used: in a channel between partitions the router takes
# M5, whose resistance put the slew at the far end over the limit.
set straps {}
foreach offset [list $supply_vdd_offset $supply_vss_offset] {
    set x [expr {$partition_x + $offset - ceil(($partition_x + $offset - $core_margin) / $supply_pitch) * $supply_pitch}]
    for {} {$x < $die_width - $core_margin} {set x [expr {$x + $supply_pitch}]} {
        if {$x - $supply_width / 2 >= $core_margin} { lappend straps $x }
    }
}
set straps [lsort -real $straps]
set spans {}
for {set column 0} {$column < 4} {incr column} {
    set left [expr {$partition_x + $column * $column_pitch}]
    lappend spans [list $left [expr {$left + $channel_width}]]
}
lappend spans [list $estimator_x [expr {$estimator_x + $estimator_width}]]
set gap_centres {}
foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
    if {$right - $left - $supply_width < 3.0} continue
    foreach span $spans {
        if {$left >= [lindex $span 0] && $right <= [lindex $span 1]} {
            lappend gap_centres [expr {($left + $right) / 2}]
        }
    }
}
set bits {}
for {set bit 0} {$bit < 512} {incr bit} {
    if {$bit == 256} { lappend bits rxp_in_valid }
    lappend bits "rxp_in_data\[$bit\]"
}
set gaps [llength $gap_centres]
set per_gap [expr {max(10, int(ceil(double([llength $bits]) / $gaps)))}]
set first_gap [expr {($gaps - int(ceil(double([llength $bits]) / $per_gap))) / 2}]
set spacing [expr {4 * 0.064}]
set index 0
set bus_xs {}
foreach name $bits {
    set gap [expr {$first_gap + $index / $per_gap}]
    set centre [lindex $gap_centres $gap]
    set x [on_track [expr {$centre + ($index % $per_gap - ($per_gap - 1) / 2.0) * $spacing}] 0.016 0.064]
    place_port $name M7 $x 0
    place_port [string map {rxp_in rxp_out} $name] M7 $x $die_height
    lappend bus_xs $x
    incr index
}

# pass-through stages
# Stage 1 is held in the rows along the south edge under the rxp_in pins and
# stage 2 along the north edge under rxp_out, so that only the straight M7
# run lies between them. Other cells keep out of these strips, so they are
# only as tall as the registers need with room for their repair buffers.
proc band_region {name box pattern} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    if {$members != 513} {
        error "floorplan: $name holds $members registers, not 513"
    }
}
set bus_xs [lsort -real $bus_xs]
set bus_left [expr {[lindex $bus_xs 0] - 5.0}]
set bus_right [expr {[lindex $bus_xs end] + 5.0}]
set strip 3.24
band_region rx_stage1 [list $bus_left $core_margin $bus_right [expr {$core_margin + $strip}]] {u_rx_passthrough.south_*}
band_region rx_stage2 [list $bus_left [expr {$die_height - $core_margin - $strip}] $bus_right [expr {$die_height - $core_margin}]] {u_rx_passthrough.rxp_out_*}

# reset and scan
# The west pins stand beside the north band, except the clk_rx reset and scan
# chain 44, which stay beside the south band with the first pass-through stage.
set north_west {rst_tx_n test_mode scan_en}
set chains [llength [lsearch -all -glob [lmap port [$block getBTerms] { $port getName }] {scan_in\[*}]]
for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain != 44} { lappend north_west "scan_in\[$chain\]" "scan_out\[$chain\]" }
}
set y [on_track [expr {$die_height - $core_margin - 0.5}] 0.012 0.048]
foreach name $north_west {
    place_port $name M4 0 $y
    set y [expr {$y - 0.192}]
}
set y [on_track [expr {$core_margin + 0.5}] 0.012 0.048]
foreach name {rst_rx_n scan_in[44] scan_out[44]} {
    place_port $name M4 0 $y
    set y [expr {$y + 0.192}]
}

# configuration decoder
# The decoder's registers stand in the north band beside the cfg pins. Its input ports leave
# under half the clk_tx period to the wire and the decode, and a first global placement pulled
# by the reset and scan pins on the west edge once put them 160 um west of the cfg pins, which
# missed setup by 38 ps after the tree. Only the decoder's named registers join the region; its
# gates, the port buffers and all other cells keep out of it, so it takes the lower half of the
# band below the pass-through strip, at three times the registers' area, centred on the pins.
set decoder_cells {}
set decoder_area 0.0
foreach inst [$block getInsts] {
    if {[string match {u_decoder.*} [$inst getName]]} {
        lappend decoder_cells $inst
        set decoder_area [expr {$decoder_area + [[$inst getMaster] getArea] / 1e6}]
    }
}
set cfg_xs {}
foreach port [$block getBTerms] {
    if {[string match {cfg_*} [$port getName]]} {
        set box [$port getBBox]
        lappend cfg_xs [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    }
}
set cfg_x [expr {[tcl::mathop::+ {*}$cfg_xs] / [llength $cfg_xs]}]
set decoder_low [expr {$partition_y + $partition_height + $sram_halo}]
set decoder_high [expr {$decoder_low + ($die_height - $core_margin - $strip - $decoder_low) / 2.0}]
set decoder_width [expr {3.0 * $decoder_area / ($decoder_high - $decoder_low)}]
set region [odb::dbRegion_create $block cfg_decoder]
odb::dbBox_create $region {*}[lmap value [list [expr {$cfg_x - $decoder_width / 2}] $decoder_low [expr {$cfg_x + $decoder_width / 2}] $decoder_high] { ord::microns_to_dbu $value }]
set group [odb::dbGroup_create $region cfg_decoder]
foreach inst $decoder_cells { $group addInst $inst }
puts [format "floorplan: %d decoder registers (%.1f um^2) in %.1f x %.1f um at x %.1f" [llength $decoder_cells] $decoder_area \
    $decoder_width [expr {$decoder_high - $decoder_low}] $cfg_x]

# every port placed
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$port getName] has no place"
    }
}

puts [format "floorplan: die %.3f x %.3f um, column pitch %.3f um, channels %.3f um, north band %.3f um" \
    $die_width $die_height $column_pitch $channel_gap [expr {$die_height - $core_margin - $partition_y - $partition_height}]]
