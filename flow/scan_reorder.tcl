# Chains were stitched by location before the tree stood, so most shifts crossed from one leaf net to
# another and took hold cells. Each chain keeps its flops and ports and is walked again leaf by leaf.

# A hop onto a leaf clocked later at the fast corner costs hold slack, so the walk below prices each ps of
# that skew as wire.
set scan_wire_per_ps 1.0            ;# um

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        return $bterm
    }
    return NULL
}

proc scan_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Scan inputs and scan outputs reached from a net, through buffers and inverters
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match "SDF*" [[$inst getMaster] getName]]} {
                lappend found $iterm
            } elseif {[scan_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} {
                lappend found $bterm
            }
        }
    }
    return $found
}

# The pin that takes the chain's end to its scan output: the input of the highest buffer that serves the
# port alone. A buffer above it also drives functional loads and must stay on its flop.
proc scan_head {port} {
    set head $port
    set net [$port getNet]
    while 1 {
        set driver [driver_of $net]
        if {![string match "*dbITerm*" $driver] || ![scan_buffer [$driver getInst]]} break
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} break
        set input [lindex [lmap iterm [[$driver getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        set head $input
        set net [$input getNet]
    }
    return $head
}

proc scan_point {object} {
    if {[string match "*dbBTerm*" $object]} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [[$object getInst] getLocation]
}

proc scan_hop {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Nearest-neighbour walk through one leaf's flops, from a point
proc scan_walk {flops point} {
    set order {}
    while {[llength $flops]} {
        set best 0
        set best_distance ""
        set index 0
        foreach flop $flops {
            set distance [scan_hop $point [lrange $flop 1 2]]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend order $flop
        set point [lrange $flop 1 2]
    }
    return $order
}

# CHAINS AS STITCHED
set dbu [$block getDbUnitsPerMicron]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port_in [$block findBTerm "scan_in\[$chain\]"]
    set port_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$port_in getNet]
    set flops {}
    set first_net ""
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "chain $chain forks or breaks after [llength $flops] flops"
        }
        set load [lindex $loads 0]
        if {[string match "*dbBTerm*" $load]} {
            if {$load ne $port_out} {
                error "chain $chain ends at [$load getName]"
            }
            break
        }
        if {$first_net eq ""} {
            set first_net [$load getNet]
        }
        set inst [$load getInst]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    dict set chains $chain [list $flops $first_net [scan_head $port_out]]
}

# LEAF ARRIVALS
set arrivals {}
dict for {chain entry} $chains {
    foreach inst [lindex $entry 0] {
        set leaf [[$inst findITerm CLK] getNet]
        if {![dict exists $arrivals $leaf]} {
            dict set arrivals $leaf [clock_arrival [get_pins "[$inst getName]/CLK"] func_FF]
        }
    }
}

proc scan_wire {start flops} {
    set length 0
    set point $start
    foreach inst $flops {
        set next [$inst getLocation]
        incr length [scan_hop $point $next]
        set point $next
    }
    return $length
}
proc scan_crossings {flops} {
    set count 0
    set late 0
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
        set launch [[$from findITerm CLK] getNet]
        set capture [[$to findITerm CLK] getNet]
        if {$launch eq $capture} continue
        incr count
        if {[dict get $::arrivals $capture] > [dict get $::arrivals $launch]} {
            incr late
        }
    }
    return [list $count $late]
}

# ORDER BY LEAF
# From the scan input the walk takes the leaf with the lowest cost next (distance to its nearest flop plus
# the priced skew onto it), and within a leaf the nearest flop.
set before {0 0 0}
set after {0 0 0}
set stale {}
dict for {chain entry} $chains {
    lassign $entry flops first_net head
    set start [scan_point [driver_of $first_net]]
    lassign [scan_crossings $flops] crossings late
    set before [list [expr {[lindex $before 0] + $crossings}] [expr {[lindex $before 1] + $late}] \
        [expr {[lindex $before 2] + [scan_wire $start $flops]}]]

    set groups {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        dict lappend groups [[$inst findITerm CLK] getNet] [list $inst $x $y]
    }
    set boxes {}
    dict for {leaf members} $groups {
        set xs [lmap member $members { lindex $member 1 }]
        set ys [lmap member $members { lindex $member 2 }]
        dict set boxes $leaf [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }

    set order {}
    set point $start
    set arrival ""
    while {[dict size $groups]} {
        set best ""
        dict for {leaf box} $boxes {
            lassign $box x0 y0 x1 y1
            lassign $point x y
            set distance [expr {(max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)) / double($dbu)}]
            set skew [expr {$arrival eq "" ? 0 : [dict get $arrivals $leaf] - $arrival}]
            set cost [expr {$distance + $scan_wire_per_ps * max($skew, 0)}]
            if {$best eq "" || $cost < $best_cost} {
                set best $leaf
                set best_cost $cost
            }
        }
        set walk [scan_walk [dict get $groups $best] $point]
        lappend order {*}[lmap flop $walk { lindex $flop 0 }]
        set point [lrange [lindex $walk end] 1 2]
        set arrival [dict get $arrivals $best]
        dict unset groups $best
        dict unset boxes $best
    }

    # Buffers that fed only scan inputs lose their loads and go below.
    foreach inst $flops {
        set si [$inst findITerm SI]
        set source [driver_of [$si getNet]]
        while {$source ne "NULL" && [string match "*dbITerm*" $source] && [scan_buffer [$source getInst]]} {
            lappend stale [$source getInst]
            set source [driver_of [[lindex [lmap iterm [[$source getInst] getITerms] \
                { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]]
        }
        $si disconnect
    }
    set previous $first_net
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $head disconnect
    $head connect $previous

    lassign [scan_crossings $order] crossings late
    set after [list [expr {[lindex $after 0] + $crossings}] [expr {[lindex $after 1] + $late}] \
        [expr {[lindex $after 2] + [scan_wire $start $order]}]]
}

# BUFFERS LEFT WITHOUT LOADS
set removed 0
set stale [lsort -unique $stale]
while 1 {
    set kept {}
    foreach inst $stale {
        set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            lappend kept $inst
            continue
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
    }
    if {[llength $kept] == [llength $stale]} break
    set stale $kept
}

puts [format "SCAN REORDER: hops across leaves %d before, %d after; %d before and %d after onto a leaf\
    clocked later; chain wire %.0f um before, %.0f um after; %d buffers removed" \
    [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1] \
    [expr {[lindex $before 2] / double($dbu)}] [expr {[lindex $after 2] / double($dbu)}] $removed]
