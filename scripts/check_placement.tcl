source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set checked {}

proc fail {check text} {
    lappend ::failures "$check: $text"
}
proc done {check} {
    lappend ::checked $check
}
proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}
proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

set die [$block getDieArea]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

# FLOORPLAN SIZE
# The die was sized at the floorplan from the synthesized cells and the macros.
set summary {}
set file [open $::env(FLOORPLAN_SUMMARY)]
foreach line [split [string trim [read $file]] "\n"] {
    if {[llength $line] != 2} {
        error "unreadable line in $::env(FLOORPLAN_SUMMARY): $line"
    }
    dict set summary {*}$line
}
close $file
foreach key {cell_area macro_area core_width core_height die_width die_height utilization} {
    if {![dict exists $summary $key]} {
        error "$::env(FLOORPLAN_SUMMARY) lacks $key"
    }
}
set utilization [expr {([dict get $summary cell_area] + [dict get $summary macro_area]) \
    / ([dict get $summary core_width] * [dict get $summary core_height])}]
if {abs($utilization - $target_utilization) > 0.01} {
    fail utilization [format "%.1f%% at the floorplan, target %.1f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}
if {abs([dict get $summary die_width] - [microns $die_x1]) > 0.001 || abs([dict get $summary die_height] - [microns $die_y1]) > 0.001} {
    fail utilization "die [microns $die_x1] x [microns $die_y1] um differs from the floorplan's"
}
set ratio [expr {[dict get $summary core_height] / [dict get $summary core_width]}]
if {abs($ratio - $aspect_ratio) > 0.01} {
    fail utilization [format "aspect ratio %.3f, target %.3f" $ratio $aspect_ratio]
}
done utilization

# KEEP-OUT
set keepout_x0 [expr {$die_x1 - round($keepout_size * $dbu)}]
set keepout_y0 [expr {$die_y1 - round($keepout_size * $dbu)}]
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $keepout_x0 $keepout_y0 $die_x1 $die_y1]} {
        fail keepout "[$inst getName] ([[$inst getMaster] getName]) lies in it"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlaps $box $keepout_x0 $keepout_y0 $die_x1 $die_y1]} {
                fail keepout "pin [$bterm getName] lies in it"
            }
        }
    }
}
set hard 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0
            && [$box xMax] >= $die_x1 && [$box yMax] >= $die_y1} {
        set hard 1
    }
}
if {!$hard} {
    fail keepout "no hard placement blockage covers it"
}
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 && [$box xMax] >= $die_x1 && [$box yMax] >= $die_y1} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
foreach layer $keepout_layers {
    if {$layer ni $blocked} {
        fail keepout "no routing blockage on $layer"
    }
}
if {"M7" in $blocked} {
    fail keepout "M7 is blocked, but it must be free to cross"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![overlaps $box $keepout_x0 $keepout_y0 $die_x1 $die_y1]} continue
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$box getTechLayer] getName]]
            }
            foreach layer $layers {
                if {$layer ne "M7"} {
                    fail keepout "[$net getName] has a wire on $layer in it"
                }
            }
        }
    }
}
done keepout

# PINS
proc side_of {name} {
    if {[regexp {^(rr|wb)_} $name]} { return west }
    if {[regexp {^(sv|rs)_} $name]} { return east }
    if {[regexp {^(cmd|csr|scan)_} $name] || $name in {core_clk rst_n}} { return south }
    return ""
}
set order {west {} east {}}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side [side_of $name]
    if {$side eq ""} {
        fail pins "$name belongs to no interface"
        continue
    }
    set layers [expr {$side eq "south" ? $south_pin_layers : $side_pin_layers}]
    set shapes 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr shapes
            set layer [[$box getTechLayer] getName]
            if {$layer ni $layers} {
                fail pins "$name is on $layer, not on [join $layers { or }]"
            }
            set on_side [switch $side {
                west { expr {[$box xMin] == [$die xMin]} }
                east { expr {[$box xMax] == $die_x1 && [$box yMax] <= $keepout_y0} }
                south { expr {[$box yMin] == [$die yMin]} }
            }]
            if {!$on_side} {
                fail pins "$name is not on the $side edge[expr {$side eq "east" ? " below the keep-out" : ""}]"
            }
            if {$side ne "south"} {
                dict lappend order $side [list [expr {([$box yMin] + [$box yMax]) / 2}] $name]
            }
        }
    }
    if {!$shapes} {
        fail pins "$name is not placed"
    }
}
# Lanes run north to south, and a lane's read and write-back bits sit together.
foreach {side read write} {west rr_data wb_data east sv_data rs_data} {
    set names [lmap entry [lsort -real -decreasing -index 0 [dict get $order $side]] { lindex $entry 1 }]
    set previous ""
    for {set lane 0} {$lane < 16} {incr lane} {
        set positions {}
        foreach bus [list $read $write] {
            for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
                set at [lsearch -exact $names "$bus\[$bit\]"]
                if {$at < 0} {
                    fail pins "$bus\[$bit\] missing on the $side edge"
                } else {
                    lappend positions $at
                }
            }
        }
        if {![llength $positions]} continue
        set positions [lsort -integer $positions]
        if {[lindex $positions end] - [lindex $positions 0] != [llength $positions] - 1} {
            fail pins "lane $lane of $read and $write is split on the $side edge"
        }
        if {$previous ne "" && [lindex $positions 0] < $previous} {
            fail pins "lane $lane of $read lies north of lane [expr {$lane - 1}]"
        }
        set previous [lindex $positions end]
    }
}
done pins

# MACROS
set banks {}
set descs {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    if {[regexp {gen_bank\\?\[(\d+)\\?\]} $name -> bank]} {
        dict set banks $bank $inst
    } elseif {[regexp {gen_sram\\?\[(\d+)\\?\]} $name -> index]} {
        dict set descs $index $inst
    } else {
        fail macros "$name is no bank or descriptor memory"
    }
}
if {[dict size $banks] != 16 || [dict size $descs] != 2} {
    fail macros "[dict size $banks] banks and [dict size $descs] descriptor memories"
}
set core [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail macros "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macros "[$inst getName] leaves the core"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $box {*}[lmap edge {xMin yMin xMax yMax} { [$other getBBox] $edge }]]} {
            fail macros "[$inst getName] overlaps [$other getName]"
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    foreach macro $macros {
        if {[overlaps $box {*}[lmap edge {xMin yMin xMax yMax} { [$macro getBBox] $edge }]]} {
            fail macros "[$inst getName] overlaps [$macro getName]"
        }
    }
}
if {[dict size $banks] == 16} {
    foreach {row first orients} [list north 0 $north_orient south 8 $south_orient] {
        set y [[[dict get $banks $first] getBBox] yMin]
        set x -1
        for {set bank $first} {$bank < $first + 8} {incr bank} {
            set inst [dict get $banks $bank]
            set want [lindex $orients [expr {$bank % 2}]]
            if {[$inst getOrient] ne $want} {
                fail macros "bank $bank is [$inst getOrient], not $want as the $row row needs"
            }
            # A north bank that reaches under the keep-out stands below it instead.
            set under_keepout [expr {$row eq "north" && [[$inst getBBox] xMax] > $keepout_x0}]
            if {$under_keepout && [[$inst getBBox] yMax] > $keepout_y0} {
                fail macros "bank $bank reaches into the keep-out"
            } elseif {!$under_keepout && [[$inst getBBox] yMin] != $y} {
                fail macros "bank $bank is out of the $row row"
            }
            if {[[$inst getBBox] xMin] <= $x} {
                fail macros "bank $bank is not east of bank [expr {$bank - 1}]"
            }
            set x [[$inst getBBox] xMin]
        }
    }
    if {[[[dict get $banks 0] getBBox] yMin] <= [[[dict get $banks 8] getBBox] yMax]} {
        fail macros "the north row is not above the south row"
    }
    foreach inst [dict values $descs] {
        if {[$inst getOrient] ne $desc_orient} {
            fail macros "[$inst getName] is [$inst getOrient], not $desc_orient"
        }
        if {[[$inst getBBox] yMax] > [[[dict get $banks 8] getBBox] yMin]} {
            fail macros "[$inst getName] is not in the south strip"
        }
    }
}
done macros

# SCAN CHAINS
proc is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc outputs_of {inst} {
    return [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
}
# Scan inputs and scan outputs reached from a net, through buffers
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI" && [string match "SDF*" [[$inst getMaster] getName]]} {
                lappend found [list flop $inst]
            } elseif {[is_buffer $inst]} {
                foreach out [outputs_of $inst] {
                    if {[$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
    }
    return $found
}
proc source_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![is_buffer $driver]} {
            return ""
        }
        set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match "SDF*" [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[regexp {^(DFF|ASYNC)} [[$inst getMaster] getName]]} {
        fail chains "[$inst getName] ([[$inst getMaster] getName]) is no scan flop"
    }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail chains "scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$port getNet]
    set length 0
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            fail chains "chain $chain forks or breaks after $length flops ([llength $loads] scan loads)"
            break
        }
        lassign [lindex $loads 0] kind load
        if {$kind eq "port"} {
            if {$load ne "scan_out\[$chain\]"} {
                fail chains "chain $chain ends at $load"
            }
            break
        }
        set name [$load getName]
        if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
            fail chains "chain $chain meets $name twice or out of turn"
            break
        }
        dict set scan_flops $name [expr {$chain + 1}]
        incr length
        set net [[$load findITerm QN] getNet]
        if {$net eq "NULL"} {
            fail chains "$name drives no chain"
            break
        }
    }
}
set unchained [llength [lmap {name chain} $scan_flops { expr {$chain ? [continue] : $name} }]]
if {$unchained} {
    fail chains "$unchained scan flops are in no chain"
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match "SDF*" $master] && ![string match "ICG*" $master]} continue
    set enable [$inst findITerm SE]
    if {[$enable getNet] eq "NULL" || [source_port [$enable getNet]] ne "scan_en"} {
        fail chains "[$inst getName]/SE is not on scan_en"
    }
}
done chains

# ROUTING LAYERS
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer M7] getRoutingLevel]
foreach range [list $signal_layers $clock_layers] {
    lassign [split $range -] low high
    if {[[$tech findLayer $high] getRoutingLevel] > $top_signal} {
        fail layers "the flow routes signals up to $high"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
                fail layers "pin [$bterm getName] is above M7"
            }
        }
    }
}
# Signal wiring, where the DEF has any
set file [open $::env(PLACED_DEF)]
set text [read $file]
close $file
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
if {$start >= 0 && $end > $start} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER) +(M\d+)} [string range $text $start $end]] {
        if {[[$tech findLayer $layer] getRoutingLevel] > $top_signal} {
            fail layers "a signal net is routed on $layer"
            break
        }
    }
}
done layers

puts "CHECKED: [join $checked {, }]"
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "PLACEMENT CHECK FAILED: [llength $failures] faults"
    exit 1
}
puts "PLACEMENT CHECK PASSED"
