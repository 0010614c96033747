# Static drop of each supply net on a layout, per layer in 1 um bins, for the drop map and its split.
# The heat map needs the GUI's session, which the layout tool lacks, so this runs in OpenROAD.
source flow/settings.tcl
set out_dir $::env(IR_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# GRID TRIAL
if {[info exists ::env(IR_TRIAL)] && $::env(IR_TRIAL) ne ""} {
    source $::env(IR_TRIAL)
    source scripts/grid_trial.tcl
    puts "grid of trial $::env(IR_TRIAL)"
}

# SHEET AND VIA RESISTANCE
# The platform gives ohms per um at each layer's minimum width. M8 and M9, which it leaves out, take M7's sheet.
set file [open $platform_dir/setRC.tcl]
set per_square {}
while {[gets $file line] >= 0} {
    if {[regexp {set_layer_rc -layer (M\d) -resistance (\S+)} $line -> layer kohms]} {
        dict set per_square $layer [expr {$kohms * 1000.0 * [[$tech findLayer $layer] getWidth] / double([$tech getDbUnitsPerMicron])}]
    } elseif {[regexp {set_layer_rc -via (V\d) -resistance (\S+)} $line -> layer kohms]} {
        dict set per_square $layer [expr {$kohms * 1000.0}]
    }
}
close $file
foreach layer {M8 M9} {
    dict set per_square $layer [dict get $per_square M7]
}
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9} {
    if {![dict exists $per_square $layer]} {
        error "no resistance for $layer in $platform_dir/setRC.tcl"
    }
    [$tech findLayer $layer] setResistance [dict get $per_square $layer]
}
puts "resistance per square or cut: $per_square"

# POWER
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0
set file [open $::env(IR_POWER)]
set count 0
set unmatched 0
set unmatched_watts 0.0
# Another layout's power table may be applied by instance name, for a comparison only (IR_UNMATCHED=skip).
set skip [expr {[info exists ::env(IR_UNMATCHED)] && $::env(IR_UNMATCHED) eq "skip"}]
while {[gets $file line] >= 0} {
    lassign $line name watts
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL" && $skip} {
        incr unmatched
        set unmatched_watts [expr {$unmatched_watts + $watts}]
        continue
    }
    if {$inst eq "NULL"} {
        error "instance $name of the power table is not in the layout"
    }
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    incr count
}
close $file
puts "power of $count instances"
if {$unmatched} {
    puts [format "NOTE: %d instances of the power table, %.2f mW, are not in this layout and are left out" \
        $unmatched [expr {$unmatched_watts * 1e3}]]
}

# DROP PER LAYER
# The nets are fed over their block pins, which are the M9 straps.
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $out_dir/$net.voltage.csv
    gui::set_heatmap IRDrop Net $net
    gui::set_heatmap IRDrop GridX 1
    gui::set_heatmap IRDrop GridY 1
    foreach layer {M1 M2 M4 M5 M6 M7 M8 M9} {
        gui::set_heatmap IRDrop Layer $layer
        gui::set_heatmap IRDrop rebuild
        gui::dump_heatmap IRDrop $out_dir/${net}_$layer.csv
    }
}
puts "IR MAP DONE"
