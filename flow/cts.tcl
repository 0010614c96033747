source flow/settings.tcl
set out_dir $::env(STAGE_OUT)
set_thread_count $thread_count
source flow/scenes.tcl
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the memories a tree of their own, clocked well ahead of the registers. Off the
# tree, their clock gates are balanced as registers, and the memories hang behind them once the tree stands.
set macro_clocks {}
set expected 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} continue
        incr expected
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clocks $iterm $net
        $iterm disconnect
    }
}
if {[llength $macro_clocks] / 2 != $expected || $expected == 0} {
    error "[expr {[llength $macro_clocks] / 2}] of $expected macro clock pins are connected"
}

# TREE
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers

# CONSTRAINTS BEHIND THE TREE
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
foreach mode $modes {
    set_mode $mode
    read_sdc [set sdc_$mode]
}
set_scene $report_scene

# MEMORY CLOCKS
# A gated memory clock goes back behind its gate, which is sized up for the memory's 25 fF pin. An ungated one
# joins the nearest leaf net with no clock gate before it, since its own net now feeds only the root. Gate or
# pin then climbs the tree, at most macro_clock_levels, until the memory sees the clock macro_clock_lead ahead
# of the registers' mean at the fast corner: the memories' inputs ask 50 ps of hold, and their read paths have
# time to spare. Above the leaf's parent the trunks run far from the memories, and a wire hung on them would slow
# every register below, so from the second level the gate or pin takes a clock buffer of its own beside that
# level's driver.
proc tree_parent {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [[$inst getMaster] getName] in $::clock_buffers} {
            return [[$inst findITerm A] getNet]
        }
    }
    return ""
}

proc ungated {net} {
    while {[set parent [tree_parent $net]] ne ""} {
        set net $parent
    }
    return [expr {[llength [$net getBTerms]] > 0}]
}

set leaves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers} continue
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || ![ungated [$output getNet]]} continue
        foreach iterm [[$output getNet] getITerms] {
            if {[string match "SDF*" [[[$iterm getInst] getMaster] getName]]} {
                lappend leaves [$output getNet] {*}[$inst getLocation]
                break
            }
        }
    }
}
set gate_master [[ord::get_db] findMaster $macro_clock_gate]
set climbers {}
foreach {iterm net} $macro_clocks {
    set driver ""
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
            set driver $load
        }
    }
    if {$driver ne "" && [string match "ICG*" [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
        $gate swapMaster $gate_master
        $iterm connect $net
        lappend climbers $iterm [$gate findITerm CLK]
        continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach {leaf leaf_x leaf_y} $leaves {
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    $iterm connect $best
    lappend climbers $iterm $iterm
}

estimate_parasitics -placement
set target [expr {[mean_clock_arrival $clock_port func_FF] - $macro_clock_lead}]
set tap_master [[ord::get_db] findMaster $macro_clock_tap]
set taps 0
set levels {}
foreach {iterm climber} $climbers {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set net [$climber getNet]
    set tap ""
    set level 0
    while {$level < $macro_clock_levels && [clock_arrival $pin func_FF] > $target} {
        set parent [tree_parent $net]
        if {$parent eq ""} break
        set net $parent
        incr level
        if {$level == 1} {
            $climber disconnect
            $climber connect $net
        } else {
            if {$tap eq ""} {
                set tap [odb::dbInst_create $block $tap_master "memory_clock_tap_$taps"]
                set tap_net [odb::dbNet_create $block "memory_clock_tap_net_$taps"]
                $tap_net setSigType CLOCK
                [$tap findITerm Y] connect $tap_net
                $climber disconnect
                $climber connect $tap_net
                incr taps
            }
            [$tap findITerm A] disconnect
            [$tap findITerm A] connect $net
            foreach source [$net getITerms] {
                if {[$source isOutputSignal]} {
                    $tap setLocation {*}[[$source getInst] getLocation]
                    $tap setPlacementStatus PLACED
                }
            }
        }
        estimate_parasitics -placement
    }
    lappend levels $level
}
puts "CLOCK TREE: [expr {[llength $climbers] / 2}] memory clock pins hung [lsort -integer -unique $levels] levels\
    above the leaves, $taps through clock buffers of their own, aiming at [format %.1f $target] ps at the fast corner"

# The memory clock buffers slow the trunks they hang on, so the port budgets are taken again from the registers'
# mean on the final tree.
foreach mode $modes {
    set_mode $mode
    read_sdc [set sdc_$mode]
}
set_scene $report_scene

# SCAN ORDER ON THE TREE
estimate_parasitics -placement
source flow/scan_reorder.tcl

# REPAIR AT BOTH CORNERS
estimate_parasitics -placement
report_clock_skew -digits 1 > $out_dir/skew_tree.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Hold cells strung along long wires can miss the slew limit.
repair_design
detailed_placement
check_placement -verbose -report_file_name $out_dir/placement.rpt

# REPORTS
estimate_parasitics -placement
source flow/reports.tcl

write_db $out_dir/cse.odb
write_def $out_dir/cse.def
write_verilog $out_dir/cse.v
