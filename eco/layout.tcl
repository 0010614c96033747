source flow/settings.tcl
set out_dir $::env(STAGE_OUT)
set_thread_count $thread_count
set ::clock_tree_built 1
source flow/scenes.tcl
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(DELTA_FILE)
source $::env(ECO_HOOKS)
lassign [split $signal_layers -] bottom_layer top_layer

# NAMES
# The database keeps the brackets of a Verilog name escaped, so a delta name is tried as written and escaped.
proc db_name {name} {
    if {[string first "\\" $name] >= 0} {
        return $name
    }
    return [string map {[ \\[ ] \\]} $name]
}

proc start_iterm {name pin} {
    foreach candidate [list $name [db_name $name]] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL"} break
    }
    if {$inst eq "NULL"} {
        error "the delta names $name, which the start database lacks"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$name ([[$inst getMaster] getName]) has no pin $pin"
    }
    return $iterm
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_filler {inst} {
    return [expr {[[$inst getMaster] getName] in $::fill_cells}]
}

# A checksum of a net's whole wire, to tell which nets the router changed
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    set text ""
    for {set index 0} {$index < [$wire length]} {incr index} {
        append text [$wire getOpcode $index] " " [$wire getData $index] " "
    }
    return [zlib crc32 $text]
}

# Row length that no cell or filler covers
proc unfilled_width {} {
    set width 0
    foreach row [$::block getRows] {
        set box [$row getBBox]
        incr width [expr {[$box xMax] - [$box xMin]}]
    }
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            incr width -[[$inst getMaster] getWidth]
        }
    }
    return $width
}

# START STATE
set start_cells {}
foreach inst [$block getInsts] {
    if {[is_filler $inst]} continue
    dict set start_cells $inst [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set start_wires {}
foreach net [$block getNets] {
    dict set start_wires $net [wire_signature $net]
}
set start_unfilled [unfilled_width]
puts "ECO: [dict size $start_cells] cells and [dict size $start_wires] nets at the start"

global_route -start_incremental

# DELTA NETS
# Taps are resolved before any pin moves, so a tap names the net as it was at the start.
set delta_nets {}
set changed_nets {}
set new_nets {}
foreach tap $delta_taps {
    lassign $tap name inst pin
    set net [[start_iterm $inst $pin] getNet]
    if {$net eq "NULL"} {
        error "tap $name: $inst/$pin has no net"
    }
    dict set delta_nets $name $net
    dict set changed_nets $net 1
}
set clock_net [[start_iterm {*}$delta_clock] getNet]
dict set delta_nets clock $clock_net
dict set changed_nets $clock_net 1

proc delta_net {name} {
    if {![dict exists $::delta_nets $name]} {
        set net [odb::dbNet_create $::block [db_name $name]]
        if {$net eq "NULL"} {
            error "new net $name already exists in the start database"
        }
        dict set ::delta_nets $name $net
        lappend ::new_nets $net
    }
    return [dict get $::delta_nets $name]
}

# NEW CELLS
# Flops come as the synthesis cell and are made as its scan twin of the same drive and Vt, under the same name.
set new_cells {}
set new_flops {}
foreach cell $delta_cells {
    lassign $cell name master pins
    set flop [regexp {^DFFHQNx(\d+)_ASAP7_75t_(L|R|SL)$} $master -> drive vt]
    if {$flop} {
        set master SDFHx${drive}_ASAP7_75t_$vt
    }
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} {
        error "$name: no cell $master"
    }
    set inst [odb::dbInst_create $block $master_object [db_name $name]]
    if {$inst eq "NULL"} {
        error "$name already exists in the start database"
    }
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$name ($master) has no pin $pin"
        }
        $iterm connect [delta_net $net]
    }
    lappend new_cells $inst
    if {$flop} {
        lappend new_flops $inst
    }
}

# MOVED PINS
foreach move $delta_moves {
    lassign $move inst pin name
    set iterm [start_iterm $inst $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set changed_nets $old 1
        $iterm disconnect
    }
    $iterm connect [delta_net $name]
}
global_connect

# DRIVERS
# Every net of the delta has one driver. A start net that lost its last load keeps its driver and is listed.
set unloaded {}
foreach net [concat $new_nets [dict keys $changed_nets]] {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1} {
        error "net [$net getName] has $drivers drivers after the delta"
    }
    if {$loads == 0} {
        lappend unloaded [$net getName]
    }
}
puts "ECO: [llength $new_cells] cells ([llength $new_flops] flops), [llength $new_nets] new nets,\
    [dict size $changed_nets] start nets changed by taps and moves, [llength $unloaded] left without loads [lrange $unloaded 0 4]"

# FIRST PLACES
# A new cell starts at the mean of the drivers of its inputs and the loads of its outputs. Cells that see only
# other new cells are placed in a later pass.
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_cells {
        if {[$inst getPlacementStatus] eq "PLACED"} continue
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq $clock_net || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || [$other_inst getPlacementStatus] in {NONE UNPLACED}} continue
                if {([$iterm isInputSignal] && [$other isOutputSignal]) || ([$iterm isOutputSignal] && [$other isInputSignal])} {
                    lappend points [center $other_inst]
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        if {![llength $points]} continue
        set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
foreach inst $new_cells {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        error "[$inst getName] connects to nothing placed"
    }
}

# LEGALIZATION
# Fillers go out, every other cell is held LOCKED, and the movable cells find free sites. The fillers that no
# moved cell covers then come back under their own names and places, and only the holes left next to the
# moved cells are filled anew.
proc legalize {movable prefix} {
    global block fill_cells
    set fillers {}
    foreach inst [$block getInsts] {
        if {[is_filler $inst]} {
            lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
                [$inst getPlacementStatus] [$inst getSourceType]]
        }
    }
    remove_fillers
    if {[llength [lmap inst [$block getInsts] { expr {[is_filler $inst] ? 1 : [continue]} }]]} {
        error "fillers are left after remove_fillers"
    }

    set free {}
    foreach inst $movable {
        dict set free $inst 1
    }
    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $free $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    set covered {}
    foreach inst $movable {
        set box [$inst getBBox]
        dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set dropped 0
    foreach filler $fillers {
        lassign $filler name master x y orient status source
        set master [$::db findMaster $master]
        set right [expr {$x + [$master getWidth]}]
        set overlap 0
        if {[dict exists $covered $y]} {
            foreach span [dict get $covered $y] {
                if {$x < [lindex $span 1] && $right > [lindex $span 0]} {
                    set overlap 1
                    break
                }
            }
        }
        if {$overlap} {
            incr dropped
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        $inst setSourceType $source
    }
    filler_placement -prefix $prefix $fill_cells
    global_connect

    set added [llength [lmap inst [$block getInsts] { expr {[string match "$prefix*" [$inst getName]] ? 1 : [continue]} }]]
    puts "ECO: [llength $movable] cells placed, $dropped of [llength $fillers] fillers removed under them, $added added\
        in the gaps beside them"
    return [list $dropped $added]
}
lassign [legalize $new_cells ECO_FILLER_] fillers_removed fillers_added

# SCAN CHAIN
# The new flops go in right after the delta's start flop, ahead of any hold buffers on its scan path, in a
# nearest-neighbour order from it.
proc chain_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match "SDFH*" $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list iterm $iterm]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [chain_loads [$output getNet]]]} {
                    lappend found [list iterm $iterm]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match "scan_out*" [$bterm getName]]} {
            lappend found [list bterm $bterm]
        }
    }
    return $found
}

set scan_start [[start_iterm [lindex $delta_scan 0] QN] getInst]
set chain_net [[$scan_start findITerm QN] getNet]
if {$chain_net eq "NULL"} {
    error "[$scan_start getName] has no net on QN"
}
set loads [chain_loads $chain_net]
if {[llength $loads] != 1} {
    error "[$scan_start getName]: [llength $loads] scan paths leave its QN net [$chain_net getName]"
}
lassign [lindex $loads 0] chain_kind chain_load
set chain_load_name [expr {$chain_kind eq "iterm" ? "[[$chain_load getInst] getName]/[[$chain_load getMTerm] getName]" \
    : [$chain_load getName]}]
dict set changed_nets $chain_net 1

set order {}
set left $new_flops
lassign [center $scan_start] x y
while {[llength $left]} {
    set best ""
    foreach inst $left {
        lassign [center $inst] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
    lassign [center $best] x y
}
set previous $chain_net
foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
        error "[$inst getName] has no net on QN in the delta"
    }
}
$chain_load disconnect
$chain_load connect $previous
puts "ECO: scan chain [$scan_start getName] -> [join [lmap inst $order { $inst getName }] { -> }] -> $chain_load_name"

# SCAN ENABLE
# Each new flop joins the branch of scan_en's buffer tree that holds the nearest scan enable. Only buffers are
# followed, so every branch has the port's polarity.
set enable_loads {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match "SDFH*" $master] && [[$iterm getMTerm] getName] eq "SE"} {
            lappend enable_loads [list $net {*}[center $inst]]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}
set enable_nets {}
foreach inst $new_flops {
    lassign [center $inst] x y
    set best ""
    foreach load $enable_loads {
        lassign $load net lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "scan_en reaches no scan enable through buffers"
    }
    [$inst findITerm SE] connect $best
    dict set changed_nets $best 1
    dict incr enable_nets [$best getName]
}
puts "ECO: scan enables on [dict size $enable_nets] branches of scan_en: $enable_nets"

# ROUTE
# Only the nets whose pins changed lose their wires, and the router takes the new nets from their global routes.
proc route_nets {nets route} {
    global out_dir bottom_layer top_layer route_end_iteration block route_overflows
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    # OVERFLOW GATE
    # The incremental route can end with overflow and no error, and its congestion report is written only where
    # an edge is over. The figure is read from the router's final congestion table (max H, max V, total), and a
    # route without that figure stops the stage.
    file delete -force $out_dir/congestion.rpt
    utl::teeStringBegin
    set route_failed [catch {global_route -end_incremental -verbose -congestion_report_file $out_dir/congestion.rpt} \
        route_message]
    set route_log [utl::teeStringEnd]
    set totals [eco_route_overflow $route_log]
    if {[llength $totals]} {
        lassign $totals horizontal vertical overflow
        set figure "$route $overflow (max H $horizontal, max V $vertical)"
    } else {
        set overflow ""
        set figure "$route unread"
    }
    lappend route_overflows $figure
    if {$route_failed || $overflow ne "0"} {
        set summary [open $out_dir/summary.txt w]
        puts $summary "eco_route_overflow [join $route_overflows {, }]"
        close $summary
    }
    if {$overflow eq ""} {
        error "global route ($route): no overflow figure in the router's output[expr {$route_failed ? ", $route_message" : ""}]"
    }
    if {$overflow > 0} {
        error "global route ($route): overflow $overflow (max H $horizontal, max V $vertical), see $out_dir/congestion.rpt"
    }
    if {$route_failed} {
        error $route_message
    }
    puts "ECO: global route ($route) overflow 0"

    set options [list -output_drc $out_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_end_iter $route_end_iteration -verbose 1]
    if {[catch {detailed_route {*}$options} message]} {
        # A pin without access can stop the router on a net that the change did not touch. Those nets lose their
        # wires too, and the route runs once more.
        set words [eco_unreachable_pin_words $message]
        if {![llength $words]} {
            error $message
        }
        set stuck {}
        foreach word $words {
            set net [$block findNet $word]
            if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> name pin]} {
                set inst [$block findInst $name]
                if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
                    set net [[$inst findITerm $pin] getNet]
                }
            }
            if {$net ne "NULL" && $net ni $stuck} {
                lappend stuck $net
            }
        }
        if {![llength $stuck]} {
            error $message
        }
        puts "ECO: pins without access on [llength $stuck] nets ([lmap net $stuck { $net getName }]), routed again"
        foreach net $stuck {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        detailed_route {*}$options
    }
    return [detailed_route_num_drvs]
}
set routed_nets [concat [dict keys $changed_nets] $new_nets]
set route_overflows {}
set violations [route_nets $routed_nets first]
set open_faults [check_wiring]

# TIMING OF THE NEW CELLS
# Extraction drops the router's patches from the session, so the database is written before each extraction.
proc eco_pins {} {
    set pins {}
    foreach inst $::new_cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $pins
}

proc eco_slack {scene delay} {
    set paths [find_timing_paths -through [eco_pins] -scenes $scene -path_delay $delay -group_path_count 1]
    return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
}

# The start database meets setup, the hold floor and every limit, so any miss now comes from the change. A tapped
# net can lose hold on a path that no new cell is on, so the whole block is checked.
proc misses {} {
    set found {}
    foreach scene [lmap scene [get_scenes *] { get_name $scene }] {
        foreach {side delay floor} [list setup max 0.0 hold min $::routed_hold_floor] {
            set paths [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1]
            if {[llength $paths] && [get_property [lindex $paths 0] slack] < $floor} {
                lappend found "$side $scene [format %.1f [get_property [lindex $paths 0] slack]]"
            }
        }
    }
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {$limits} {
        lappend found "$limits slew or capacitance limits"
    }
    return $found
}

# The hold floor of the flow's routed repair, which the block keeps for integration
set routed_hold_floor 6.0
write_db $out_dir/cse.odb
write_def $out_dir/cse.def
extract_parasitics -ext_model_file $rc_rules -for_timing
set misses [misses]
puts "ECO: after the first route [expr {[llength $misses] ? [join $misses {, }] : {no path misses setup or the hold floor}}]"

# REPAIR
# Every start cell and every start net that the delta left alone is dont_touch, so the repair can only size the
# new cells and buffer the new and changed nets. The flags are taken off again before the database is written.
set repair_cells {}
set repaired_nets {}
if {[llength $misses]} {
    set free_nets {}
    foreach net $routed_nets {
        dict set free_nets $net [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells $inst] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [$block getNets] {
        if {![dict exists $free_nets $net] && ![$net isSpecial] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    set masters [dict create {*}[concat {*}[lmap inst $new_cells { list $inst [[$inst getMaster] getName] }]]]
    set known_nets [dict create {*}[concat {*}[lmap net [$block getNets] { list $net 1 }]]]

    global_route -start_incremental
    repair_design
    repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_cell_moves -verbose
    repair_design

    set movable {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells $inst] || [is_filler $inst]} continue
        if {![dict exists $masters $inst]} {
            lappend repair_cells $inst
            lappend movable $inst
        } elseif {[dict get $masters $inst] ne [[$inst getMaster] getName]} {
            lappend movable $inst
        }
    }
    lassign [legalize $movable ECO_REPAIR_FILLER_] removed added
    incr fillers_removed $removed
    incr fillers_added $added

    foreach net [$block getNets] {
        if {![dict exists $known_nets $net]} {
            lappend repaired_nets $net
        } elseif {[dict exists $free_nets $net] && [dict get $free_nets $net] ne [lsort [lmap iterm [$net getITerms] \
                { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]} {
            lappend repaired_nets $net
        }
    }
    foreach inst $movable {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && $net ni $repaired_nets} {
                lappend repaired_nets $net
            }
        }
    }
    foreach object $held {
        $object setDoNotTouch 0
    }
    puts "ECO: repair added [llength $repair_cells] cells and changed [llength $repaired_nets] nets"
    set violations [route_nets $repaired_nets repair]
    set open_faults [check_wiring]
    write_db $out_dir/cse.odb
    write_def $out_dir/cse.def
    extract_parasitics -ext_model_file $rc_rules -for_timing
}

# CHECKS
check_placement -verbose -report_file_name $out_dir/placement.rpt
set moved {}
set resized {}
dict for {inst start} $start_cells {
    lassign $start x y orient master
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        lappend moved [$inst getName]
    }
    if {[[$inst getMaster] getName] ne $master} {
        lappend resized [$inst getName]
    }
}
# A hole left where a filler was removed shows as more uncovered row than at the start.
set unfilled_growth [expr {[unfilled_width] - $start_unfilled}]
set rerouted 0
set rerouted_by_router {}
set routed_set [dict create {*}[concat {*}[lmap net [concat $routed_nets $repaired_nets] { list $net 1 }]]]
foreach net [$block getNets] {
    if {![dict exists $start_wires $net]} {
        if {[$net getWire] ne "NULL"} {
            incr rerouted
        }
    } elseif {[dict get $start_wires $net] ne [wire_signature $net]} {
        incr rerouted
        if {![dict exists $routed_set $net]} {
            lappend rerouted_by_router [$net getName]
        }
    }
}

# NETLIST
write_verilog -remove_cells $physical_cells $out_dir/cse.v
set lists [open $out_dir/eco_cells.txt w]
foreach inst [concat $new_cells $repair_cells] {
    puts $lists [$inst getName]
}
close $lists
set lists [open $out_dir/eco_nets.txt w]
foreach net [$block getNets] {
    if {![dict exists $start_wires $net] || ([dict exists $routed_set $net] && [$net getWire] ne "NULL")} {
        puts $lists [$net getName]
    }
}
close $lists

# REPORTS
source flow/reports.tcl
set summary [open $out_dir/summary.txt a]
puts $summary "router_violations $violations"
puts $summary "wiring_faults $open_faults"
puts $summary "eco_route_overflow [join $route_overflows {, }]"

puts $summary "eco_cells_added [expr {[llength $new_cells] + [llength $repair_cells]}]: [llength $new_flops] flops,\
    [expr {[llength $new_cells] - [llength $new_flops]}] gates, [llength $repair_cells] repair cells"
set masters {}
foreach inst [concat $new_cells $repair_cells] {
    dict incr masters [[$inst getMaster] getName]
}
puts $summary "eco_masters [lsort -stride 2 $masters]"
puts $summary "eco_cells_moved [llength $moved] [lrange $moved 0 4]"
puts $summary "eco_cells_resized [llength $resized] [lrange $resized 0 4]"
puts $summary "eco_fillers removed $fillers_removed, added $fillers_added, [llength [lmap inst [$block getInsts] \
    { expr {[is_filler $inst] ? 1 : [continue]} }]] in all, uncovered row [format %+d $unfilled_growth] dbu"
puts $summary "eco_nets_rerouted $rerouted, of which [llength $rerouted_by_router] outside the change\
    [lrange $rerouted_by_router 0 4]"
puts $summary "eco_nets [llength $new_nets] new, [dict size $changed_nets] start nets changed,\
    [llength $unloaded] without loads [lrange $unloaded 0 4]"
puts $summary "eco_scan [$scan_start getName] -> [llength $order] new flops -> $chain_load_name"
puts $summary "eco_scan_enable $enable_nets"

foreach scene [lmap scene [get_scenes *] { get_name $scene }] {
    foreach {side delay} {setup max hold min} {
        set slack [eco_slack $scene $delay]
        puts $summary "eco_${side}_slack $scene [expr {$slack eq "none" ? $slack : [format %.1f $slack]}]"
    }
}

# CLOCK ARRIVAL OF THE NEW FLOPS
# Against the sinks of the same leaf and against every register of the tree, at both corners.
set leaf_pins {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $new_flops} {
        lappend leaf_pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
}
set flop_pins [lmap inst $new_flops { sta::find_pin "[$inst getName]/CLK" }]
set tree_pins {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && $inst ni $new_flops} {
        lappend tree_pins [sta::find_pin "[$inst getName]/CLK"]
    }
}
foreach scene {func_SS func_FF} {
    set line "eco_clock_arrival $scene"
    foreach {label pins} [list new $flop_pins leaf $leaf_pins tree $tree_pins] {
        if {![llength $pins]} continue
        set times [lmap pin $pins { clock_arrival $pin $scene }]
        append line [format " %s %.1f-%.1f" $label [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    puts $summary "$line ps, [llength $tree_pins] registers in the tree"
}
close $summary

if {[llength $moved] || [llength $resized]} {
    error "[llength $moved] start cells moved and [llength $resized] resized, such as [lrange [concat $moved $resized] 0 4]"
}
if {$unfilled_growth > 0} {
    error "$unfilled_growth dbu of row that fillers covered at the start are now empty"
}
