source flow/settings.tcl
set eco_dir $::env(ECO_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $eco_dir/cse.def
set block [ord::get_db_block]

proc read_names {file} {
    set channel [open $file]
    set names [split [string trim [read $channel]] \n]
    close $channel
    return $names
}

# HIGHLIGHTS
# New cells in red, drawn over their wires in green, and the memories in cyan.
set xs {}
set ys {}
foreach name [read_names $eco_dir/eco_cells.txt] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name in $eco_dir/cse.def"
    }
    gui::highlight_inst $name 4
    set cell_box [$inst getBBox]
    lappend xs [$cell_box xMin] [$cell_box xMax]
    lappend ys [$cell_box yMin] [$cell_box yMax]
}
set nets 0
foreach name [read_names $eco_dir/eco_nets.txt] {
    if {[$block findNet $name] eq "NULL"} {
        error "no net $name in $eco_dir/cse.def"
    }
    gui::highlight_net $name 0
    incr nets
}
set memories 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        gui::highlight_inst [$inst getName] 2
        incr memories
    }
}

# Only the cells' outlines stay under the highlights: the grid, the fillers and the other wires would hide them.
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock {Instances/Physical/Fill cell}} {
    gui::set_display_controls $control visible false
}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        gui::set_display_controls "Layers/[$layer getName]" visible false
    }
}

# FULL VIEW AND ZOOM
# The zoom takes the new cells with 3 um around them, and the full view marks that area.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set full [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
set margin [expr {3 * $dbu}]
set zoom [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] { expr {double($value) / $dbu} }]
lassign $zoom zx0 zy0 zx1 zy1
foreach {ax ay bx by} [list $zx0 $zy0 $zx1 $zy0 $zx1 $zy0 $zx1 $zy1 $zx1 $zy1 $zx0 $zy1 $zx0 $zy1 $zx0 $zy0] {
    gui::add_ruler $ax $ay $bx $by "" "" 0
}
# The longer side of each picture is 1600 pixels.
proc resolution {area} {
    lassign $area x0 y0 x1 y1
    return [expr {max($x1 - $x0, $y1 - $y0) / 1600.0}]
}
save_image -area $full -resolution [resolution $full] $eco_dir/cse_eco.png
gui::clear_rulers
save_image -area $zoom -resolution [resolution $zoom] $eco_dir/cse_eco_zoom.png
puts "ECO PICTURE $eco_dir/cse_eco.png and $eco_dir/cse_eco_zoom.png: [llength [read_names $eco_dir/eco_cells.txt]] cells,\
    $nets nets, $memories memories, zoom on {[lmap value $zoom { format %.1f $value }]} um"
