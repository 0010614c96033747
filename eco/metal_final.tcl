source flow/settings.tcl
set out_dir $::env(STAGE_OUT)
set_thread_count $thread_count

# The layer resistances below are stored in the liberty's units, so the libraries come first.
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(METAL_DEF)
set block [ord::get_db_block]

# LAYER RESISTANCE
# A DEF carries no technology values, and the technology LEF gives no resistance, so the layers take those
# of the 2.0 database again. Without them the extraction guesses the vias' resistance from their size,
# too high, and every register's clock arrives about 5.5 ps late.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# SUPPLY PINS
# The DEF lists the supply pins first, and the abstract writer takes the pins in the database's order. They
# are made again, with the same shapes, so that they come last as in the 2.0 database and the abstract keeps
# its order.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set pins {}
    foreach bpin [$bterm getBPins] {
        set boxes [lmap box [$bpin getBoxes] {
            list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
        lappend pins [list [$bpin getPlacementStatus] $boxes]
    }
    lappend supply_pins [list [$bterm getName] [$bterm getNet] [$bterm getIoType] [$bterm getSigType] \
        [$bterm isSpecial] $pins]
    odb::dbBTerm_destroy $bterm
}
foreach supply $supply_pins {
    lassign $supply name net io_type sig_type special pins
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $io_type
    $bterm setSigType $sig_type
    if {$special} {
        $bterm setSpecial
    }
    foreach pin $pins {
        lassign $pin status boxes
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            odb::dbBox_create $bpin {*}$box
        }
        $bpin setPlacementStatus $status
    }
}

# DONT_TOUCH
# The DEF carries no dont_touch: the spares, their ties and tie nets get it back as the 2.0 database had it.
set spares 0
foreach inst [$block getInsts] {
    if {[regexp {^spare_(c|tie_c)\d+_\d+$} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spares
    }
}
foreach net [$block getNets] {
    if {[string match spare_tie_net_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# CHECKS
check_placement -verbose -report_file_name $out_dir/placement.rpt
set open_faults [check_wiring]
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $out_dir/grid_$net.rpt
}

# DATABASE, DEF AND NETLISTS
write_db $out_dir/cse.odb
write_def $out_dir/cse.def
write_verilog -remove_cells $physical_cells $out_dir/cse.v
write_verilog -include_pwr_gnd $out_dir/cse_physical.v
set summary [open $out_dir/final_summary.txt w]
puts $summary "wiring_faults $open_faults"
puts $summary "spare_cells_dont_touch $spares"
close $summary
