source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold repair names its cells hold<n>; later repairs may resize them but keep the name.
proc is_hold {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}
proc area {inst} {
    set master [$inst getMaster]
    return [expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc is_port_buffer {inst} {
    set net [input_net $inst]
    return [expr {[string match "BUF*" [[$inst getMaster] getName]] && $net ne "NULL" && [llength [$net getBTerms]]}]
}

# ROOTS AND SINKS
# Each hold cell is traced up its chain of hold cells to the driver that repair found, and down to every
# load that is no hold cell.
proc root_of {inst} {
    while 1 {
        set net [input_net $inst]
        if {$net eq "NULL"} {
            return NULL
        }
        set source [driver_of $net]
        if {[string match "*dbITerm*" $source] && [is_hold [$source getInst]]} {
            set inst [$source getInst]
            continue
        }
        return $source
    }
}
proc sinks_of {inst} {
    set sinks {}
    set queue [list [output_net $inst]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[is_hold [$iterm getInst]]} {
                lappend queue [output_net [$iterm getInst]]
            } else {
                lappend sinks $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            lappend sinks $bterm
        }
    }
    return $sinks
}

# CLASSES
# A cell whose loads are of mixed kinds goes to the first class that any of them fits, in the order of
# the checks below.
proc classify {root sinks} {
    set root_inst ""
    if {[string match "*dbITerm*" $root]} {
        set root_inst [$root getInst]
    }
    set root_master [expr {$root_inst eq "" ? "" : [[$root_inst getMaster] getName]}]
    set kinds {}
    foreach sink $sinks {
        if {![string match "*dbITerm*" $sink]} {
            lappend kinds port
            continue
        }
        set master [[$sink getInst] getMaster]
        set pin [[$sink getMTerm] getName]
        if {[$master isBlock]} {
            lappend kinds macro
        } elseif {[string match "SDF*" [$master getName]] && $pin eq "SI"} {
            lappend kinds scan
        } elseif {[string match "SDF*" [$master getName]] && $pin eq "D"} {
            lappend kinds data
        } elseif {[string match "INV*" [$master getName]]} {
            lappend kinds inverter
        } else {
            lappend kinds logic
        }
    }
    set from_flop [string match "SDF*" $root_master]
    if {"macro" in $kinds} {
        return macro_input
    }
    if {$from_flop && [lsort -unique $kinds] eq "scan"} {
        return scan
    }
    if {$from_flop && [lsort -unique $kinds] eq "inverter"} {
        return flop_to_inverter
    }
    if {[string match "BUF*" $root_master] && "data" in $kinds} {
        return buffer_to_data
    }
    if {$root eq "NULL" || ![string match "*dbITerm*" $root] || [is_port_buffer $root_inst]} {
        return input_port
    }
    return other
}

set classes {scan flop_to_inverter buffer_to_data input_port macro_input other}
foreach class $classes {
    dict set cells $class 0
    dict set areas $class 0.0
    dict set roots $class {}
    dict set links $class {}
}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    set root [root_of $inst]
    set sinks [sinks_of $inst]
    set class [classify $root $sinks]
    dict incr cells $class
    dict set areas $class [expr {[dict get $areas $class] + [area $inst]}]
    set root_name [expr {[string match "*dbITerm*" $root] ? "[[$root getInst] getName]/[[$root getMTerm] getName]" \
        : ($root eq "NULL" ? "none" : [$root getName])}]
    dict lappend roots $class $root_name
    foreach sink $sinks {
        set sink_name [expr {[string match "*dbITerm*" $sink] ? "[[$sink getInst] getName]/[[$sink getMTerm] getName]" \
            : [$sink getName]}]
        dict lappend links $class "$root_name $sink_name"
    }
}

# REPORT
set total_cells 0
set total_area 0.0
puts [format "%-18s %8s %10s %8s %8s" class cells area_um2 trees loads]
foreach class $classes {
    puts [format "%-18s %8d %10.1f %8d %8d" $class [dict get $cells $class] [dict get $areas $class] \
        [llength [lsort -unique [dict get $roots $class]]] [llength [lsort -unique [dict get $links $class]]]]
    incr total_cells [dict get $cells $class]
    set total_area [expr {$total_area + [dict get $areas $class]}]
}
puts [format "%-18s %8d %10.1f" total $total_cells $total_area]
