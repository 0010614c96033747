source flow/settings.tcl
set out_dir $::env(STAGE_OUT)
set_thread_count $thread_count
read_db $::env(STAGE_IN)/cse.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# NAMES
# The database keeps the brackets of a Verilog name escaped.
proc find_inst {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "METAL ECO: no instance $name"
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "METAL ECO: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# Layers that the change may not touch: V4 and above
proc held_level {} {
    return [[$::tech findLayer $::metal_top_layer] getRoutingLevel]
}
set metal_top_layer M4

proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [[$shape getVia] getTechVia]
            }
            foreach layer [list [$via getTopLayer] [$via getBottomLayer]] {
                dict set layers [$layer getName] [$layer getRoutingLevel]
            }
        } else {
            dict set layers [[$shape getTechLayer] getName] [[$shape getTechLayer] getRoutingLevel]
        }
    }
    return $layers
}

# MAPPING
# Rows of scripts/metal_delta.py: cell master pin net kind
set rows {}
set mapping [open $::env(METAL_MAPPING)]
while {[gets $mapping line] >= 0} {
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} {
        lappend rows $line
    }
}
close $mapping

# FREE SPARES
# A spare is free while each of its inputs is on a spare tie net and its output on no net.
set spares {}
foreach row $rows {
    lassign $row cell master pin net kind
    if {$kind in {tap new}} {
        dict set spares $cell $master
    }
}
dict for {cell master} $spares {
    set inst [find_inst $cell]
    if {[[$inst getMaster] getName] ne $master} {
        error "METAL ECO: $cell is a [[$inst getMaster] getName], the mapping wants $master"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            error "METAL ECO: $cell drives [$net getName] and is not free"
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_tie_net_* [$net getName]])} {
            error "METAL ECO: $cell/[[$iterm getMTerm] getName] is not on a spare tie net"
        }
    }
}

# START STATE
# Every net that the change touches, with its pins and wire layers before the change
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
set touched {}
foreach row $rows {
    lassign $row cell master pin net kind
    if {$kind eq "tap"} {
        set start_net [$block findNet $net]
        if {$start_net eq "NULL"} {
            error "METAL ECO: no net $net to tap"
        }
        dict set touched $net [net_pins $start_net]
    }
    if {$kind eq "move"} {
        set start_net [[find_iterm [find_inst $cell] $pin] getNet]
        dict set touched [$start_net getName] [net_pins $start_net]
    }
}
dict for {cell master} $spares {
    foreach iterm [[find_inst $cell] getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            dict set touched [$net getName] [net_pins $net]
        }
    }
}

# CONNECTIONS
# Spares and their ties are dont_touch in the start database; the flag comes off only while their pins move.
proc connect {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach other [list [$iterm getNet] $net] {
        if {$other ne "NULL" && [$other isDoNotTouch]} {
            $other setDoNotTouch 0
            lappend ::released_nets $other
        }
    }
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
}
set released_nets {}
set new_nets {}
proc target_net {name kind} {
    set net [$::block findNet $name]
    if {$kind eq "new" && $net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $net setSigType SIGNAL
        lappend ::new_nets $net
    }
    if {$net eq "NULL"} {
        error "METAL ECO: no net $name"
    }
    return $net
}
foreach row $rows {
    lassign $row cell master pin net kind
    connect [find_iterm [find_inst $cell] $pin] [target_net $net [expr {$kind eq "move" ? "new" : $kind}]]
}
foreach net [lsort -unique $released_nets] {
    if {[$net getName] ni [lmap new $new_nets { $new getName }]} {
        $net setDoNotTouch 1
    }
}

# NETS TO ROUTE
# A net that lost a pin loses its wire and is routed again whole; it may hold no wire on the held layers. A net
# that only gained pins keeps its wire, and each new pin gets a branch of its own.
set changed {}
set changed_layers {}
set tapped {}
dict for {name pins} $touched {
    set net [$block findNet $name]
    set now [net_pins $net]
    set lost [lmap pin $pins { expr {$pin in $now ? [continue] : $pin} }]
    set gained [lmap pin $now { expr {$pin in $pins ? [continue] : $pin} }]
    if {[llength $lost]} {
        set layers [wire_layers $net]
        dict set changed_layers $name [lsort [dict keys $layers]]
        dict for {layer level} $layers {
            if {$level > [held_level]} {
                error "METAL ECO: $name lost pins but has wire on $layer, which the change may not touch"
            }
        }
        lappend changed $name
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    } elseif {[llength $gained]} {
        dict set tapped $name $gained
    }
}

# RESULTS
write_db $out_dir/patched.odb
write_def $out_dir/patched.def
set lists [open $out_dir/nets.txt w]
puts $lists "# net kind layers-at-start new-pins"
foreach net $new_nets {
    puts $lists "[$net getName] new - -"
}
foreach name $changed {
    set layers [join [dict get $changed_layers $name] ,]
    puts $lists "$name changed [expr {$layers eq "" ? "-" : $layers}] -"
}
dict for {name pins} $tapped {
    set layers [lsort [dict keys [wire_layers [$block findNet $name]]]]
    puts $lists "$name tapped [join $layers ,] [join [lmap pin $pins { join $pin / }] ,]"
}
close $lists
puts "METAL ECO PATCHED: [dict size $spares] spares, [llength $new_nets] new nets, [llength $changed] changed,\
    [dict size $tapped] tapped"
