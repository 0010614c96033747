source flow/settings.tcl
set out_dir $::env(STAGE_OUT)
set netlist $::env(STAGE_IN)/cse.v
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_verilog $netlist
link_design $top
read_sdc $sdc_func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {round($value * $::dbu)}]
}

set rf_master [[ord::get_db] findMaster fakeregfile_64x64]
set desc_master [[ord::get_db] findMaster fakeram7_256x34]
set rf_width [expr {[$rf_master getWidth] / double($dbu)}]
set rf_height [expr {[$rf_master getHeight] / double($dbu)}]
set desc_width [expr {[$desc_master getWidth] / double($dbu)}]
set desc_height [expr {[$desc_master getHeight] / double($dbu)}]

# MACROS BY NAME
set banks {}
set descs {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_64x64"} {
        if {![regexp {gen_bank\\?\[(\d+)\\?\]} $name -> bank]} {
            error "no bank number in $name"
        }
        dict set banks $bank $inst
    } elseif {$master eq "fakeram7_256x34"} {
        if {![regexp {gen_sram\\?\[(\d+)\\?\]} $name -> index]} {
            error "no descriptor number in $name"
        }
        dict set descs $index $inst
    }
}
if {[dict size $banks] != 16 || [dict size $descs] != 2} {
    error "expected 16 banks and 2 descriptor memories, found [dict size $banks] and [dict size $descs]"
}

# DIE SIZE
# The core follows from the synthesized area at the target utilization until settings give core_size.
set cell_area 0.0
set macro_area 0.0
set registers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match "DFF*" [$master getName]]} {
        incr registers
    }
}
if {[info exists core_size]} {
    lassign $core_size core_width core_height
} else {
    set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
    set core_width [expr {sqrt($core_area / $aspect_ratio)}]
    set core_height [expr {$core_width * $aspect_ratio}]
}
foreach lib [[ord::get_db] getLibs] {
    set site_object [$lib findSite $site]
    if {$site_object ne "NULL"} {
        set site_width [expr {[$site_object getWidth] / double($dbu)}]
        break
    }
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "FLOORPLAN: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# KEEP-OUT
set keepout [list [expr {$die_width - $keepout_size}] [expr {$die_height - $keepout_size}] $die_width $die_height]
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
odb::dbBlockage_create $block [um $keepout_x0] [um $keepout_y0] [um $keepout_x1] [um $keepout_y1]
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [um $keepout_x0] [um $keepout_y0] [um $keepout_x1] [um $keepout_y1]
}

# CHANNELS AND BAND
# A channel holds the registers of its two banks at the channel density, and its rows must be long enough for taps.
set bank_registers 0
foreach inst [$block getInsts] {
    if {[regexp {gen_bank\\?\[0\\?\]} [$inst getName]] && [string match "DFF*" [[$inst getMaster] getName]]} {
        incr bank_registers
    }
}
set register_area [expr {[[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth] * $row_height / $dbu}]
set channel_fill [expr {2 * $bank_registers * $register_area / $channel_density / $rf_height + 2 * $macro_pin_halo}]
set channel_tapped [expr {$min_tapped_row + 2 * $macro_pin_halo}]
set channel [expr {max($channel_fill, $channel_tapped)}]
set rf_span [expr {ceil($rf_width / $site_width) * $site_width}]
set row_width [expr {8 * $rf_span + 4 * $channel}]
set spare [expr {$core_width - $row_width}]
if {$spare < 0} {
    error [format "the bank rows need %.2f um and the core is %.2f um wide" $row_width $core_width]
}
# Side strips only where they can take tapped rows; otherwise the channels widen.
if {$spare >= 2 * $channel_tapped} {
    set side [expr {$spare / 2}]
} else {
    set side 0.0
    set channel [expr {$channel + $spare / 4}]
}
set channel [expr {floor($channel / $site_width - 1) * $site_width}]

set tracks_per_um 0.0
foreach layer {M2 M4 M6} {
    set tracks_per_um [expr {$tracks_per_um + $dbu / double([[[ord::get_db_tech] findLayer $layer] getPitch])}]
}
set band_min [expr {$band_bus_bits / ($band_track_use * $tracks_per_um)}]

# The north row sits against the core's top edge, apart from the banks under the keep-out.
set desc_strip [expr {$desc_height + $macro_halo}]
set north_top $core_top
set north_bottom [expr {$north_top - $rf_height}]
set notch_top [expr {$keepout_y0 - $macro_halo}]
set notch_bottom [expr {$notch_top - $rf_height}]
set south_bottom [expr {$core_bottom + $desc_strip + $macro_halo}]
set south_top [expr {$south_bottom + $rf_height}]
set band [expr {$north_bottom - $south_top - 2 * $macro_halo}]
set band_notch [expr {$notch_bottom - $south_top - 2 * $macro_halo}]
puts [format "FLOORPLAN: bank registers %d a bank, channel %.2f um (%.2f um for the registers), side strips %.2f um" \
    $bank_registers $channel $channel_fill $side]
puts [format "FLOORPLAN: band %.2f um high, %.2f um under the keep-out, %.2f um needed for %d bits" \
    $band $band_notch $band_min $band_bus_bits]
if {$band < $band_min} {
    error [format "the band between the bank rows is %.2f um, under the %.2f um that its buses need" $band $band_min]
}

# MACRO PLACEMENT
proc snap_x {x} {
    return [expr {round(($x - $::core_left) / $::site_width) * $::site_width + $::core_left}]
}
proc snap_y {y} {
    return [expr {round(($y - $::core_bottom) / $::row_height) * $::row_height + $::core_bottom}]
}
set north_y [snap_y [expr {$north_bottom - $row_height / 2}]]
set notch_y [snap_y [expr {$notch_bottom - $row_height / 2}]]
set south_y [snap_y $south_bottom]
proc place_bank {bank x y orient} {
    set name [[dict get $::banks $bank] getName]
    if {$y == $::north_y && $x + $::rf_span > $::keepout_x0 - $::macro_halo} {
        set y $::notch_y
    }
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    return [expr {[[[dict get $::banks $bank] getBBox] xMax] / double($::dbu)}]
}
# Pairs face their pins across a channel; the backs of neighbouring pairs abut.
set x [expr {$core_left + $side}]
for {set pair 0} {$pair < 4} {incr pair} {
    set west [expr {2 * $pair}]
    set east [expr {2 * $pair + 1}]
    place_bank [expr {8 + $west}] $x $south_y [lindex $south_orient 0]
    set x_channel [place_bank $west $x $north_y [lindex $north_orient 0]]
    set x [snap_x [expr {$x_channel + $channel}]]
    place_bank [expr {8 + $east}] $x $south_y [lindex $south_orient 1]
    set x [place_bank $east $x $north_y [lindex $north_orient 1]]
}
foreach inst [dict values $banks] {
    $inst setPlacementStatus FIRM
}
if {$x > $core_right - $side + 0.001} {
    error [format "the bank rows end at %.3f um, past the core at %.3f um" $x $core_right]
}

# Descriptor memories in the south strip, pins to the west, each with a tapped channel on its pin side.
set desc_x [snap_x [expr {$core_left + ($core_width - 2 * $desc_width - $channel_tapped) / 2}]]
foreach index {0 1} {
    set inst [dict get $descs $index]
    place_macro -macro_name [$inst getName] -location [list $desc_x $core_bottom] -orientation $desc_orient
    $inst setPlacementStatus FIRM
    set desc_x [snap_x [expr {[[$inst getBBox] xMax] / double($dbu) + $channel_tapped}]]
}

# ROWS AND TAPS
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > [um $keepout_y0] && [$box xMax] > [um $keepout_x0]} {
        set origin [$row getOrigin]
        set sites [expr {([um $keepout_x0] - [lindex $origin 0]) / [um $site_width]}]
        set name [$row getName]
        set orient [$row getOrient]
        set site_object [$row getSite]
        odb::dbRow_destroy $row
        if {$sites > 0} {
            odb::dbRow_create $block $name $site_object {*}$origin $orient HORIZONTAL $sites [um $site_width]
        }
    }
}
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_pin_halo -halo_width_y $macro_pin_halo

# PIN CORNERS
# A bank's read and write buses leave its pin edge at the end that faces the band and turn into it there, and
# the packing crossbar's cells crowd the band below. Global route overflowed at that corner of bank 10 at 1.1
# and of bank 4 in the first 1.2 GHz runs, so the cells are kept off a box that straddles the corner.
set band_middle [expr {($south_top + $north_bottom) / 2}]
foreach inst [dict values $banks] {
    set box [$inst getBBox]
    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
    set mean_x [expr {[tcl::mathop::+ {*}$pin_x] / double([llength $pin_x])}]
    if {abs($mean_x - [$box xMin]) < abs($mean_x - [$box xMax])} {
        set edge_x [expr {[$box xMin] / double($dbu)}]
    } else {
        set edge_x [expr {[$box xMax] / double($dbu)}]
    }
    if {[$box yMin] / double($dbu) > $band_middle} {
        set corner_y0 [expr {[$box yMin] / double($dbu) - $pin_corner_depth}]
        set corner_y1 [expr {[$box yMin] / double($dbu)}]
    } else {
        set corner_y0 [expr {[$box yMax] / double($dbu)}]
        set corner_y1 [expr {[$box yMax] / double($dbu) + $pin_corner_depth}]
    }
    set x0 [um [expr {$edge_x - $pin_corner_width / 2}]]
    set x1 [um [expr {$edge_x + $pin_corner_width / 2}]]
    set y0 [um $corner_y0]
    set y1 [um $corner_y1]

    # A tap that falls in the box keeps its column, since the legalizer rejects a fixed cell under a blockage.
    set cuts {}
    foreach tap [$block getInsts] {
        if {[[$tap getMaster] getName] ne $tap_master} continue
        set tap_box [$tap getBBox]
        if {[$tap_box xMax] <= $x0 || [$tap_box xMin] >= $x1 || [$tap_box yMax] <= $y0 || [$tap_box yMin] >= $y1} continue
        lappend cuts [list [$tap_box xMin] [$tap_box xMax]]
    }
    set from $x0
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cut_x0 cut_x1
        if {$cut_x0 > $from} {
            odb::dbBlockage_create $block $from $y0 $cut_x0 $y1
        }
        set from [expr {max($from, $cut_x1)}]
    }
    if {$from < $x1} {
        odb::dbBlockage_create $block $from $y0 $x1 $y1
    }
}

# PINS
proc edge_slots {intervals count} {
    # Evenly spread slots over stretches of an edge, given in order
    set length 0.0
    foreach {from to} $intervals {
        set length [expr {$length + abs($to - $from)}]
    }
    set step [expr {$length / double($count)}]
    set slots {}
    set walked 0.0
    foreach {from to} $intervals {
        set span [expr {abs($to - $from)}]
        set sign [expr {$to > $from ? 1 : -1}]
        while {[llength $slots] < $count} {
            set at [expr {([llength $slots] + 0.5) * $step - $walked}]
            if {$at > $span} break
            lappend slots [expr {$from + $sign * $at}]
        }
        set walked [expr {$walked + $span}]
    }
    return $slots
}
proc bits {name high {low 0}} {
    set names {}
    for {set i $high} {$i >= $low} {incr i -1} {
        lappend names "$name\[$i\]"
    }
    return $names
}
proc lanes {read write first last} {
    set names {}
    for {set lane $first} {$lane <= $last} {incr lane} {
        set high [expr {32 * $lane + 31}]
        set low [expr {32 * $lane}]
        lappend names {*}[bits $read $high $low] {*}[bits $write $high $low]
    }
    return $names
}
proc place_edge {names edge intervals layers} {
    set slots [edge_slots $intervals [llength $names]]
    if {[llength $slots] != [llength $names]} {
        error "[llength $names] pins and [llength $slots] places on the $edge edge"
    }
    set i 0
    foreach name $names position $slots {
        set layer [lindex $layers [expr {$i % [llength $layers]}]]
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        set grid [$::block findTrackGrid $tech_layer]
        if {$edge eq "south"} {
            lassign [$grid getGridPatternX 0] offset count pitch
        } else {
            lassign [$grid getGridPatternY 0] offset count pitch
        }
        set offset [expr {$offset / double($::dbu)}]
        set pitch [expr {$pitch / double($::dbu)}]
        set width [expr {[$tech_layer getWidth] / double($::dbu)}]
        set position [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
        set half [expr {$::pin_size / 2}]
        switch $edge {
            west {
                set location [list $half $position]
                set size [list $::pin_size $width]
            }
            east {
                set location [list [expr {$::die_width - $half}] $position]
                set size [list $::pin_size $width]
            }
            south {
                set location [list $position $half]
                set size [list $width $::pin_size]
            }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr i
    }
}

# West and east: lane 0 to the north, handshakes and indexes in the middle, read and write-back bits of a lane together
set west_control [list rr_valid rr_ready wb_valid wb_ready {*}[bits rr_index 7] {*}[bits wb_index 7]]
set west [concat [lanes rr_data wb_data 0 7] $west_control [lanes rr_data wb_data 8 15]]
set east_control [list sv_valid sv_credit sv_first sv_last rs_valid rs_ready {*}[bits sv_addr 39]]
set east [concat [lanes sv_data rs_data 0 7] $east_control [lanes sv_data rs_data 8 15]]
# Where a bank row touches the edge, its pins go to the band and the strips.
proc open_stretches {row_y top} {
    set stretches [list $top [expr {$row_y + $::rf_height + $::macro_halo}] \
        [expr {$row_y - $::macro_halo}] [expr {$::south_y + $::rf_height + $::macro_halo}] \
        [expr {$::south_y - $::macro_halo}] [expr {$::core_bottom + 1.0}]]
    if {$::side > 0} {
        set stretches [list $top [expr {$::core_bottom + 1.0}]]
    }
    set open {}
    foreach {from to} $stretches {
        if {$from - $to > 1.0} {
            lappend open $from $to
        }
    }
    return $open
}
set open_sides [open_stretches $north_y [expr {$core_top - 1.0}]]
set open_east [open_stretches $notch_y [expr {min($core_top, $keepout_y0) - 1.0}]]
place_edge $west west $open_sides $side_pin_layers
place_edge $east east $open_east $side_pin_layers

# South: the delivered sequence, each chain's scan pair after the count of other pins that settings give
set south_other [list {*}[bits cmd_count 8] {*}[bits cmd_warp 5] cmd_restore cmd_valid cmd_ready cmd_done \
    rst_n core_clk scan_en \
    csr_req csr_write csr_ack {*}[bits csr_addr 11] {*}[bits csr_wdata 31] {*}[bits csr_rdata 31]]
if {[llength $south_scan_after] != $scan_chains} {
    error "south_scan_after places [llength $south_scan_after] scan pairs for $scan_chains chains"
}
set south {}
set other 0
set chain 0
foreach after $south_scan_after {
    lappend south {*}[lrange $south_other $other [expr {$after - 1}]] "scan_in\[$chain\]" "scan_out\[$chain\]"
    set other $after
    incr chain
}
lappend south {*}[lrange $south_other $other end]
set south_span [list [expr {$core_left + 1.0}] [expr {$core_right - 1.0}]]
place_edge $south south $south_span $south_pin_layers

set unplaced {}
foreach bterm [$block getBTerms] {
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins without a place: $unplaced"
}

# RESULTS
report_design_area
write_db $out_dir/cse.odb
write_def $out_dir/cse.def
set summary [open $out_dir/floorplan.txt w]
foreach name {cell_area macro_area registers core_width core_height die_width die_height utilization
        channel channel_fill side band band_notch band_min} {
    puts $summary "$name [set $name]"
}
close $summary
