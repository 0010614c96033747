source flow/settings.tcl
set_thread_count $thread_count
set ::clock_tree_built 1
source flow/scenes.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scene func_SS
if {[info exists ::env(CLOCK_PATHS_SCENE)]} {
    set scene $::env(CLOCK_PATHS_SCENE)
}
set registers [list launch $::env(CLOCK_PATHS_FROM) capture $::env(CLOCK_PATHS_TO)]

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Early and late arrival of the rising clock at a pin
proc arrival {iterm} {
    set pin [get_pins [pin_name $iterm]]
    with_output_to_variable text { report_arrival -scene $::scene -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [pin_name $iterm]: $text"
    }
    return [list $early $late]
}

# Routed length of a net, in um
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    return [expr {[$wire getLength] / double($::dbu)}]
}

# Clock input of each cell that passes the clock on: buffers, inverters and clock gates
proc clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "[$inst getName] ([[$inst getMaster] getName]) has no clock input"
}

# CLOCK PATHS
# Each register's clock pin is followed up to the port, one driver a level.
set chains {}
foreach {role name} $registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    set sink [$inst findITerm CLK]
    if {$sink eq "NULL"} {
        error "$name has no clock pin CLK"
    }
    set chain {}
    while 1 {
        set net [$sink getNet]
        if {$net eq "NULL"} {
            error "[pin_name $sink] is not connected"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        set chain [linsert $chain 0 [list $driver $sink $net]]
        if {$driver eq ""} {
            if {[llength [$net getBTerms]] == 0} {
                error "net [$net getName] has neither a driver nor a port"
            }
            break
        }
        set sink [clock_input [$driver getInst]]
    }
    dict set chains $role $chain
}

# TIMING
# A stage before routing is timed on the placement's estimates.
if {[info exists ::env(CLOCK_PATHS_ESTIMATE)] && $::env(CLOCK_PATHS_ESTIMATE)} {
    estimate_parasitics -placement
} else {
    extract_parasitics -ext_model_file $rc_rules -for_timing
}

# Last driver that both paths share
set launch_chain [dict get $chains launch]
set capture_chain [dict get $chains capture]
set shared 0
while {$shared < min([llength $launch_chain], [llength $capture_chain])
       && [lindex $launch_chain $shared 0] eq [lindex $capture_chain $shared 0]} {
    incr shared
}

foreach role {launch capture} {
    set chain [dict get $chains $role]
    puts "CLOCK PATH $role [dict get $registers $role], $scene, [expr {[llength $chain] - 1}] cells from the port"
    puts [format "%-5s %-30s %-20s %-12s %7s %5s %7s %15s %15s %s" level driver cell location net_um sinks to_pin \
        out_early:late pin_early:late shared]
    set level 0
    foreach step $chain {
        lassign $step driver sink net
        set sinks [expr {[llength [$net getITerms]] - ($driver eq "" ? 0 : 1)}]
        lassign [pin_center $sink] sink_x sink_y
        if {$driver eq ""} {
            set name port:[[lindex [$net getBTerms] 0] getName]
            set cell -
            set location -
            set distance -
            set out 0.0:0.0
        } else {
            set inst [$driver getInst]
            set name [$inst getName]
            set cell [[$inst getMaster] getName]
            lassign [pin_center $driver] x y
            set location [format "%.1f,%.1f" [expr {$x / $dbu}] [expr {$y / $dbu}]]
            set distance [format %.1f [expr {(abs($x - $sink_x) + abs($y - $sink_y)) / $dbu}]]
            set out [format %.1f:%.1f {*}[arrival $driver]]
        }
        set at_pin [format %.1f:%.1f {*}[arrival $sink]]
        puts [format "%-5s %-30s %-20s %-12s %7.1f %5d %7s %15s %15s %s" $level $name $cell $location [wire_length $net] \
            $sinks $distance $out $at_pin [expr {$level < $shared ? "yes" : "no"}]]
        incr level
    }
    set inst [[lindex $chain end 1] getInst]
    lassign [$inst getLocation] x y
    puts [format "register at %.1f,%.1f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# A setup check takes the late launch and the early capture, and gives back the derate's spread at the parting point.
set launch_late [lindex [arrival [lindex $launch_chain end 1]] 1]
set capture_early [lindex [arrival [lindex $capture_chain end 1]] 0]
set parting [lindex $launch_chain [expr {$shared - 1}] 0]
if {$parting eq ""} {
    set parting_name port
    set pessimism 0.0
} else {
    set parting_name [[$parting getInst] getName]
    lassign [arrival $parting] early late
    set pessimism [expr {$late - $early}]
}
puts [format "CLOCK PATHS: part after level %d (%s), launch late %.1f ps, capture early %.1f ps, launch later by %.1f ps,\
    %.1f ps of it given back at the parting point" [expr {$shared - 1}] $parting_name $launch_late $capture_early \
    [expr {$launch_late - $capture_early}] $pessimism]

# THE DATA PATH
report_checks -path_delay max -scenes $scene -from [get_cells [dict get $registers launch]] \
    -to [get_cells [dict get $registers capture]] -format full_clock_expanded -fields {slew cap fanout} -digits 1
