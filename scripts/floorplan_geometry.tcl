source flow/settings.tcl
read_db $::env(STAGE_IN)/cse.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc box {rect} {
    return [format "%.3f %.3f %.3f %.3f" [expr {[$rect xMin] / double($::dbu)}] [expr {[$rect yMin] / double($::dbu)}] \
        [expr {[$rect xMax] / double($::dbu)}] [expr {[$rect yMax] / double($::dbu)}]]
}

set out [open $::env(FIGURES_OUT)/floorplan_geometry.txt w]
puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"
puts $out "halo $macro_halo"
puts $out "keepout_size $keepout_size"
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0} {
        lappend routing_layers [$layer getName]
    }
}
puts $out "routing_layers $routing_layers"

# MACROS
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    puts $out "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [box [$inst getBBox]]"
    incr macros
}

# BLOCKAGES
foreach blockage [$block getBlockages] {
    puts $out "blockage [box [$blockage getBBox]]"
}
foreach obstruction [$block getObstructions] {
    puts $out "obstruction [[[$obstruction getBBox] getTechLayer] getName] [box [$obstruction getBBox]]"
}

# PINS
set pins 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            puts $out "pin [$bterm getName] [[$shape getTechLayer] getName] [box $shape]"
            incr pins
        }
    }
}
close $out
puts "FLOORPLAN GEOMETRY: $macros macros, $pins pin shapes"
if {$macros == 0 || $pins == 0} {
    error "no macros or no pins in $::env(STAGE_IN)/cse.odb"
}
