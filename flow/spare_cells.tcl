set spare_start [clock milliseconds]
set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]

proc spare_um {value} {
    return [expr {$value / double($::spare_dbu)}]
}

# MIX
# Combinational masters only, none that the flow bars, each one that the design itself uses.
set spare_cells_per_cluster 0
set spare_inputs_per_cluster 0
set spare_used {}
foreach inst [$spare_block getInsts] {
    dict incr spare_used [[$inst getMaster] getName]
}
foreach {name count} $spare_mix {
    set master [$spare_db findMaster $name]
    if {$master eq "NULL"} {
        error "SPARE CELLS: no master $name"
    }
    if {[$master getType] ne "CORE"} {
        error "SPARE CELLS: $name is of class [$master getType], not a plain core cell"
    }
    foreach pattern $spare_sequential {
        if {[string match $pattern $name]} {
            error "SPARE CELLS: $name is sequential; spares are combinational only"
        }
    }
    foreach pattern $synth_dont_use {
        if {[string match $pattern $name]} {
            error "SPARE CELLS: $name is barred by synth_dont_use ($pattern)"
        }
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
            default { error "SPARE CELLS: $name has pin [$mterm getName] of direction [$mterm getIoType]" }
        }
    }
    if {$outputs != 1 || $inputs < 1} {
        error "SPARE CELLS: $name has $inputs inputs and $outputs outputs"
    }
    if {![dict exists $spare_used $name]} {
        puts "SPARE CELLS: warning: the design uses no $name"
    }
    incr spare_cells_per_cluster $count
    incr spare_inputs_per_cluster [expr {$count * $inputs}]
}
set spare_tie [$spare_db findMaster $spare_tie_master]
if {$spare_tie eq "NULL"} {
    error "SPARE CELLS: no tie master $spare_tie_master"
}
set spare_tie_pin ""
foreach mterm [$spare_tie getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
        set spare_tie_pin [$mterm getName]
    }
}
if {$spare_tie_pin eq ""} {
    error "SPARE CELLS: $spare_tie_master has no output"
}
set spare_ties_per_cluster [expr {int(ceil($spare_inputs_per_cluster / double($spare_tie_fanout)))}]

# COUNT
# Standard cells of the netlist as it stands, taps and fillers aside.
set spare_design_cells 0
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $physical_cells} continue
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
    if {[string match spare_* [$inst getName]]} {
        error "SPARE CELLS: the netlist already holds [$inst getName]"
    }
    incr spare_design_cells
}
set spare_target [expr {$spare_share * $spare_design_cells}]
set spare_cluster_count [expr {max(1, int(round($spare_target / $spare_cells_per_cluster)))}]

# GRID
# Clusters sit on a grid over the core whose cells are as square as the count allows; where the grid has
# more cells than clusters, those with the least free row length go without.
set spare_core [$spare_block getCoreArea]
set core_x0 [$spare_core xMin]
set core_y0 [$spare_core yMin]
set core_w [$spare_core dx]
set core_h [$spare_core dy]
set best {}
for {set nx 1} {$nx <= $spare_cluster_count} {incr nx} {
    set ny [expr {int(ceil($spare_cluster_count / double($nx)))}]
    set waste [expr {$nx * $ny - $spare_cluster_count}]
    set score [expr {$waste + 2 * abs(log(($core_w / double($nx)) / ($core_h / double($ny))))}]
    if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $nx $ny]
    }
}
lassign $best - spare_nx spare_ny

# OCCUPANCY
# By row bottom: the spans that instances, macros with their halo and hard blockages take, from the
# placement as it stands. Global placement has left the cells off the site grid, so their spans are
# taken whole.
set row_h [expr {round($row_height * $spare_dbu)}]
set halo [expr {round(max($macro_halo, $macro_pin_halo) * $spare_dbu)}]
set spare_taken {}
proc spare_take {x0 y0 x1 y1} {
    set first [expr {int(floor(($y0 - $::core_y0) / double($::row_h)))}]
    set last [expr {int(ceil(($y1 - $::core_y0) / double($::row_h))) - 1}]
    for {set r $first} {$r <= $last} {incr r} {
        dict lappend ::spare_taken [expr {$::core_y0 + $r * $::row_h}] [list $x0 $x1]
    }
}
foreach inst [$spare_block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        spare_take [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
            [expr {[$box yMax] + $halo}]
    } else {
        spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$spare_block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set spare_rows {}
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    set site_w [[$row getSite] getWidth]
    dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax] $site_w [$row getOrient]]
}

# Free, site-aligned spans of the rows in a window: {y x0 x1 site_w orient}
proc spare_free {wx0 wy0 wx1 wy1} {
    set spans {}
    dict for {y segments} $::spare_rows {
        if {$y < $wy0 || $y + $::row_h > $wy1} continue
        set taken [expr {[dict exists $::spare_taken $y] ? [lsort -integer -index 0 [dict get $::spare_taken $y]] : {}}]
        foreach segment $segments {
            lassign $segment sx0 sx1 site_w orient
            set from [expr {max($sx0, $wx0)}]
            set to [expr {min($sx1, $wx1)}]
            foreach span $taken {
                lassign $span tx0 tx1
                if {$tx1 <= $from || $tx0 >= $to} continue
                if {$tx0 > $from} {
                    lappend spans [spare_align $y $sx0 $from $tx0 $site_w $orient]
                }
                set from [expr {max($from, $tx1)}]
            }
            if {$to > $from} {
                lappend spans [spare_align $y $sx0 $from $to $site_w $orient]
            }
        }
    }
    return [lsearch -all -inline -not -exact $spans {}]
}
proc spare_align {y origin from to site_w orient} {
    set a [expr {$origin + int(ceil(($from - $origin) / double($site_w))) * $site_w}]
    set b [expr {$origin + int(floor(($to - $origin) / double($site_w))) * $site_w}]
    if {$b <= $a} {
        return {}
    }
    return [list $y $a $b $site_w $orient]
}

# Nearest free place to (cx, cy) in a window for a master: {x y orient} or {}
proc spare_spot {master cx cy window} {
    set w [$master getWidth]
    set best {}
    foreach span [spare_free {*}$window] {
        lassign $span y a b site_w orient
        if {$b - $a < $w} continue
        set x [expr {$a + int(round(($cx - $w / 2.0 - $a) / double($site_w))) * $site_w}]
        set x [expr {min(max($x, $a), $b - $w)}]
        set cost [expr {abs($x + $w / 2.0 - $cx) + abs($y + $::row_h / 2.0 - $cy)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $x $y $orient]
        }
    }
    return [lrange $best 1 end]
}

proc spare_create {master name spot} {
    lassign $spot x y orient
    if {[$::spare_block findInst $name] ne "NULL"} {
        error "SPARE CELLS: an instance $name exists already"
    }
    set inst [odb::dbInst_create $::spare_block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} {
        error "SPARE CELLS: $name landed at [$box xMin] [$box yMin], not at $x $y"
    }
    spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    return $inst
}

# Grid cells and their free row length
set spare_cells_grid {}
for {set j 0} {$j < $spare_ny} {incr j} {
    for {set i 0} {$i < $spare_nx} {incr i} {
        set wx0 [expr {$core_x0 + $i * $core_w / $spare_nx}]
        set wx1 [expr {$core_x0 + ($i + 1) * $core_w / $spare_nx}]
        set wy0 [expr {$core_y0 + $j * $core_h / $spare_ny}]
        set wy1 [expr {$core_y0 + ($j + 1) * $core_h / $spare_ny}]
        set free 0
        foreach span [spare_free $wx0 $wy0 $wx1 $wy1] {
            incr free [expr {[lindex $span 2] - [lindex $span 1]}]
        }
        lappend spare_cells_grid [list $i $j $free [list $wx0 $wy0 $wx1 $wy1]]
    }
}
set spare_cells_grid [lrange [lsort -integer -decreasing -index 2 $spare_cells_grid] 0 [expr {$spare_cluster_count - 1}]]
# From south to north, west to east (lsort is stable)
set spare_cells_grid [lsort -integer -index 1 [lsort -integer -index 0 $spare_cells_grid]]

# PLACEMENT
# Largest masters first, each on the free site nearest the cluster's first cell, within the grid cell.
# Cells are numbered in the order of the mix.
set spare_order {}
set n 0
foreach {name count} $spare_mix {
    for {set k 0} {$k < $count} {incr k} {
        lappend spare_order [list $name $n [[$spare_db findMaster $name] getWidth]]
        incr n
    }
}
set spare_order [lsort -integer -decreasing -index 2 $spare_order]
set spare_table [open $out_dir/spare_cells.txt w]
puts $spare_table "# cluster x_um y_um cells ties masters (x, y: centre of the cluster's cells)"
set spare_place [open $out_dir/spare_cells.place w]
puts $spare_place "# instance master x_um y_um orient tie_net"
set spare_insts {}
set spare_nets {}
set spare_area 0
set spare_index 0
foreach grid_cell $spare_cells_grid {
    lassign $grid_cell i j free window
    lassign $window wx0 wy0 wx1 wy1
    set cluster [format c%02d $spare_index]
    set cx [expr {($wx0 + $wx1) / 2.0}]
    set cy [expr {($wy0 + $wy1) / 2.0}]
    # The first cell takes the free site nearest the grid cell's centre, and the others gather round it,
    # so that a cluster whose centre falls on a macro lies on one side of it.
    set gates {}
    foreach entry $spare_order {
        lassign $entry name n
        set master [$spare_db findMaster $name]
        set spot [spare_spot $master $cx $cy $window]
        if {$spot eq ""} {
            error [format "SPARE CELLS: cluster %s (grid %d,%d at %.2f %.2f um): no free site for %s after %d of %d cells" \
                $cluster $i $j [spare_um $cx] [spare_um $cy] $name [llength $gates] $spare_cells_per_cluster]
        }
        set inst [spare_create $master [format spare_%s_%02d $cluster $n] $spot]
        if {![llength $gates]} {
            set box [$inst getBBox]
            set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
        }
        lappend gates $inst
    }

    # Ties: the inputs in the order of the gates by row and column, cut into equal shares, each with a
    # tie cell at the centre of its share's gates.
    set gates [lsort -command {apply {{a b} {
        set pa [$a getLocation]; set pb [$b getLocation]
        expr {[lindex $pa 1] != [lindex $pb 1] ? [lindex $pa 1] - [lindex $pb 1] : [lindex $pa 0] - [lindex $pb 0]}
    }}} $gates]
    set inputs {}
    set cluster_ties {}
    foreach inst $gates {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
    }
    set share [expr {int(ceil([llength $inputs] / double($spare_ties_per_cluster)))}]
    for {set t 0} {$t < $spare_ties_per_cluster} {incr t} {
        set loads [lrange $inputs [expr {$t * $share}] [expr {($t + 1) * $share - 1}]]
        if {![llength $loads]} continue
        set sx 0.0
        set sy 0.0
        foreach iterm $loads {
            set box [[$iterm getInst] getBBox]
            set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
            set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set tie_name spare_tie_${cluster}_$t
        set spot [spare_spot $spare_tie [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}] $window]
        if {$spot eq ""} {
            error "SPARE CELLS: cluster $cluster: no free site for its tie cell $tie_name"
        }
        set tie [spare_create $spare_tie $tie_name $spot]
        set net_name spare_tie_net_${cluster}_$t
        if {[$spare_block findNet $net_name] ne "NULL"} {
            error "SPARE CELLS: a net $net_name exists already"
        }
        set net [odb::dbNet_create $spare_block $net_name]
        [$tie findITerm $spare_tie_pin] connect $net
        foreach iterm $loads {
            $iterm connect $net
        }
        lappend spare_nets $net
        lappend cluster_ties $tie
    }

    # Report
    set sx 0.0
    set sy 0.0
    set masters {}
    foreach {name count} $spare_mix {
        dict set masters [regsub {_ASAP7_75t_.*} $name {}] 0
    }
    foreach inst $gates {
        set box [$inst getBBox]
        set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
        set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
        dict incr masters [regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] {}]
    }
    set x_um [spare_um [expr {$sx / [llength $gates]}]]
    set y_um [spare_um [expr {$sy / [llength $gates]}]]
    set mix [join [lmap {m c} $masters {format "%s %d" $m $c}] ", "]
    puts [format "SPARE CLUSTER %s: at %.2f %.2f um (grid %d,%d), %d cells, %d ties: %s" $cluster $x_um $y_um $i $j \
        [llength $gates] [llength $cluster_ties] $mix]
    puts $spare_table [format "%s %.3f %.3f %d %d %s" $cluster $x_um $y_um [llength $gates] [llength $cluster_ties] \
        [join [lmap {m c} $masters {format "%s:%d" $m $c}] ,]]
    foreach inst [concat $gates $cluster_ties] {
        set box [$inst getBBox]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ni $nets} {
                lappend nets [[$iterm getNet] getName]
            }
        }
        puts $spare_place [format "%s %s %.3f %.3f %s %s" [$inst getName] [[$inst getMaster] getName] \
            [spare_um [$box xMin]] [spare_um [$box yMin]] [$inst getOrient] [join $nets ,]]
        set spare_area [expr {$spare_area + double([$box dx]) * [$box dy]}]
    }
    lappend spare_insts {*}$gates {*}$cluster_ties
    incr spare_index
}
close $spare_table
close $spare_place

# The repairs may neither size, buffer nor remove them, and their tie nets get no buffers.
global_connect
set_dont_touch [lmap inst $spare_insts {$inst getName}]
set_dont_touch [lmap net $spare_nets {$net getName}]
foreach inst $spare_insts {
    if {![$inst isDoNotTouch] || [$inst getPlacementStatus] ne "FIRM"} {
        error "SPARE CELLS: [$inst getName] is not FIRM and dont_touch"
    }
}
foreach net $spare_nets {
    if {![$net isDoNotTouch]} {
        error "SPARE CELLS: [$net getName] is not dont_touch"
    }
}

set spare_total [expr {$spare_cluster_count * $spare_cells_per_cluster}]
set spare_tie_total [expr {[llength $spare_insts] - $spare_total}]
puts [format "SPARE CELLS: %d clusters, %d cells, %.1f%% of %s, %d tie cells, %.1f um2 with the ties, grid %dx%d, %.1f s" \
    $spare_cluster_count $spare_total [expr {100.0 * $spare_total / $spare_design_cells}] \
    [regsub -all {\d(?=(\d{3})+$)} $spare_design_cells {&,}] $spare_tie_total \
    [expr {$spare_area / double($spare_dbu) / $spare_dbu}] $spare_nx $spare_ny \
    [expr {([clock milliseconds] - $spare_start) / 1000.0}]]
