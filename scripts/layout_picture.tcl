source flow/settings.tcl

file delete -force $::env(PICTURE_PNG)

# The picture needs the GUI, whose event loop would hold the session open after an error, and whose exit always
# returns 0. A failure therefore ends the session by a signal, so that the caller sees a non-zero status.
if {[catch {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $::env(PICTURE_DEF)
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]

    # DISPLAY
    # The supply grid covers the die from M5 up, so it is hidden, and fill and tap cells with it.
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false

    # MEMORIES
    # Staging memories in highlight group 1, descriptor memories in group 0
    set staging {}
    set memories 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[regexp {gen_bank\\?\[(\d+)\\?\]} $name -> index]} {
            # The two banks of a pair stand side by side, so their labels are staggered.
            gui::highlight_inst $name 1
            gui::add_label $x [expr {$y + ($index % 2 ? -4.0 : 4.0)}] "bank $index" center white 18
            lappend staging [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
        } elseif {[regexp {gen_sram\\?\[(\d+)\\?\]} $name -> index]} {
            gui::highlight_inst $name 0
            gui::add_label $x $y "descriptor $index" center white 18
        } else {
            error "memory $name is neither a staging nor a descriptor memory"
        }
        incr memories
    }
    if {$memories != 18} {
        error "$memories memories in $::env(PICTURE_DEF), the floorplan has 18"
    }

    # BAND
    # Between the top of the south row and the bottom of the north row, across the core; the bank under the
    # keep-out stands lower and narrows the band at the east end.
    set middle [expr {[[$block getDieArea] yMax] / 2.0 / $dbu}]
    set band_bottom 0.0
    set band_top 0.0
    foreach {bottom top} $staging {
        if {$top < $middle} {
            set band_bottom [expr {max($band_bottom, $top)}]
        } else {
            set band_top [expr {max($band_top, $bottom)}]
        }
    }
    set core [$block getCoreArea]
    set left [expr {[$core xMin] / double($dbu)}]
    set right [expr {[$core xMax] / double($dbu)}]
    gui::add_ruler $left $band_bottom $left $band_top "" "" 0
    gui::add_label [expr {($left + $right) / 2}] [expr {($band_bottom + $band_top) / 2}] \
        [format "crossbar band, %.1f um" [expr {$band_top - $band_bottom}]] center white 24
    puts [format "LAYOUT PICTURE: %d memories, band %.2f to %.2f um" $memories $band_bottom $band_top]

    # IMAGE
    set die [$block getDieArea]
    set margin 4.0
    set title_room 8.0
    set area [list [expr {[$die xMin] / double($dbu) - $margin}] [expr {[$die yMin] / double($dbu) - $margin}] \
        [expr {[$die xMax] / double($dbu) + $margin}] [expr {[$die yMax] / double($dbu) + $title_room}]]
    set title_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
    set title_y [expr {[$die yMax] / double($dbu) + $title_room / 2}]
    gui::add_label $title_x $title_y $::env(PICTURE_TITLE) center white 24
    save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
} message]} {
    puts "FAIL $message"
    flush stdout
    exec kill -TERM [pid]
}
exit
