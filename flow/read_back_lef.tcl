set view_name lef
source flow/read_back_common.tcl
set work $::env(VIEW_WORK)
set supply_layer M9

# TECHNOLOGY
# The kit's technology LEF has its overlap layer commented out, so a run-time copy gets one. The core's
# technology LEF needs the same for the block's outline to be read.
set file [open $tech_lef]
set text [read $file]
close $file
if {![regexp -line {^\s*TYPE\s+OVERLAP\s*;} $text]} {
    set at [lindex [regexp -indices -line -inline {^LAYER } $text] 0 0]
    set text "[string range $text 0 [expr {$at - 1}]]LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n\n[string range $text $at end]"
}
set file [open $work/tech.lef w]
puts -nonewline $file $text
close $file

read_lef $work/tech.lef
foreach lef $cell_lefs {
    read_lef $lef
}
if {[catch {read_lef $::env(VIEW_FILE)} message]} {
    fault "$::env(VIEW_FILE) cannot be read: $message"
    finish
}

set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set master [$db findMaster $top]
if {$master eq "NULL"} {
    fault "no macro $top"
    finish
}
if {![$master isBlock]} {
    fault "$top is of class [$master getType], not a block"
}

# SIZE
set summary {}
set file [open $::env(FLOORPLAN_SUMMARY)]
foreach line [split [string trim [read $file]] "\n"] {
    dict set summary {*}$line
}
close $file
set width [$master getWidth]
set height [$master getHeight]
set die_width [expr {round([dict get $summary die_width] * $dbu)}]
set die_height [expr {round([dict get $summary die_height] * $dbu)}]
if {$width != $die_width || $height != $die_height} {
    fault "size [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um, the die is\
        [dict get $summary die_width] x [dict get $summary die_height] um"
}

# SIGNAL PINS
# Each sits on the layer and edge of the delivered pin order, over the point given there.
set order [dict create]
set file [open $::env(PIN_ORDER)]
foreach line [split [string trim [read $file]] "\n"] {
    if {[string match "#*" $line] || [string match "edge,*" $line]} continue
    lassign [split $line ,] edge position name direction layer x y
    dict set order $name [list $edge $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $file

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}
set keepout [list [expr {$width - round($keepout_size * $dbu)}] [expr {$height - round($keepout_size * $dbu)}] \
    $width $height]

dict for {name direction} $ports {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        fault "pin $name is missing"
        continue
    }
    if {[string tolower [$mterm getIoType]] ne $direction} {
        fault "pin $name is [$mterm getIoType], the netlist's is $direction"
    }
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        fault "pin $name is of use [$mterm getSigType]"
    }
    if {![dict exists $order $name]} {
        fault "pin $name is not in the pin order"
        continue
    }
    lassign [dict get $order $name] edge layer x y
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            set on [[$box getTechLayer] getName]
            set on_edge [switch $edge {
                west { expr {[$box xMin] == 0} }
                east { expr {[$box xMax] == $width} }
                south { expr {[$box yMin] == 0} }
                north { expr {[$box yMax] == $height} }
            }]
            if {$on ne $layer || !$on_edge || $x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
                fault "pin $name is on $on at ([$box xMin] [$box yMin]) ([$box xMax] [$box yMax]), the pin order puts it\
                    on $layer at the $edge edge over ($x $y)"
            }
            if {[overlaps $box {*}$keepout]} {
                fault "pin $name lies in the keep-out"
            }
        }
    }
    if {!$shapes} {
        fault "pin $name has no shape"
    }
}

# SUPPLY PINS
foreach {name use} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        fault "supply pin $name is missing"
        continue
    }
    if {[$mterm getSigType] ne $use} {
        fault "supply pin $name is of use [$mterm getSigType], not $use"
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            if {[[$box getTechLayer] getName] ne $supply_layer} {
                fault "supply pin $name has a shape on [[$box getTechLayer] getName], not on $supply_layer"
            }
        }
    }
    if {!$shapes} {
        fault "supply pin $name has no shape"
    }
}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {![dict exists $ports $name] && $name ni {VDD VSS}} {
        fault "pin $name is not in the netlist"
    }
}

# KEEP-OUT
# The outline is the die less the keep-out. Obstructions stay out of it on every layer but the ones that the
# block's wires may cross, and those cover it.
set levels [lmap layer $keepout_layers { [$tech findLayer $layer] getRoutingLevel }]
set crossing [lmap layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    expr {$level >= [tcl::mathfunc::min {*}$levels] && $level <= [tcl::mathfunc::max {*}$levels]
        && [$layer getName] ni $keepout_layers ? [$layer getName] : [continue]}
}]
set outline_area 0.0
set covered {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer eq "OVERLAP"} {
        set outline_area [expr {$outline_area + double([$box getDX]) * [$box getDY]}]
        if {[overlaps $box {*}$keepout]} {
            fault "the outline reaches into the keep-out"
        }
    } elseif {$layer in $crossing} {
        if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1]
                && [$box xMax] >= $width && [$box yMax] >= $height} {
            lappend covered $layer
        }
    } elseif {[overlaps $box {*}$keepout]} {
        fault "an obstruction on $layer reaches into the keep-out"
    }
}
set keepout_area [expr {pow(round($keepout_size * $dbu), 2)}]
if {abs($outline_area - (double($width) * $height - $keepout_area)) > 1.0} {
    fault "the outline covers [expr {$outline_area / $dbu / $dbu}] um2, not the die less the keep-out"
}
foreach layer $crossing {
    if {$layer ni $covered} {
        fault "no obstruction on $layer covers the keep-out, which the block's wires may cross"
    }
}

# SCRATCH DESIGN
# The block is placed as a macro, and a cell fixed in the keep-out must be legal beside it.
set sensor_cell [lindex $fill_cells end]
set file [open $work/scratch.v w]
puts $file "module scratch ();\n  $top u_block ();\n  $sensor_cell u_sensor ();\nendmodule"
close $file
read_verilog $work/scratch.v
link_design scratch
set margin 10.8
set scratch_width [expr {$width / double($dbu) + 2 * $margin}]
set scratch_height [expr {$height / double($dbu) + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $scratch_width $scratch_height] \
    -core_area [list 0 0 $scratch_width $scratch_height] -site $site
place_macro -macro_name u_block -location [list $margin $margin] -exact

set block [ord::get_db_block]
set x [expr {round($margin * $dbu) + [lindex $keepout 0]}]
set y [expr {round($margin * $dbu) + [lindex $keepout 1]}]
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $y} continue
    set site_width [[$row getSite] getWidth]
    set x [expr {(($x + $site_width - 1) / $site_width) * $site_width}]
    set y [$row_box yMin]
    set orient [$row getOrient]
    break
}
place_inst -name u_sensor -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -orientation $orient -status FIRM
set sensor [[$block findInst u_sensor] getBBox]
set shifted [lmap value $keepout { expr {$value + round($margin * $dbu)} }]
if {[$sensor xMin] < [lindex $shifted 0] || [$sensor yMin] < [lindex $shifted 1]
        || [$sensor xMax] > [lindex $shifted 2] || [$sensor yMax] > [lindex $shifted 3]} {
    fault "the scratch design's cell at ([$sensor xMin] [$sensor yMin]) is not inside the keep-out"
}
if {[catch {check_placement -verbose -report_file_name $work/scratch_placement.rpt} message]} {
    fault "the placement of a cell in the keep-out beside the block is illegal: $message"
}

report "$top: [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um, [llength [$master getMTerms]] pins,\
    keep-out crossed on [join $crossing { }]"
finish
