source flow/settings.tcl
set out_dir $::env(STAGE_OUT)
set_thread_count $thread_count
set ::clock_tree_built 1
source flow/scenes.tcl
set block [ord::get_db_block]

# CONSTRAINTS AND TIMING
foreach mode $modes {
    write_sdc -mode $mode $out_dir/cse_$mode.sdc
}
extract_parasitics -ext_model_file $rc_rules -for_timing
if {$::env(METAL_REPORTS)} {
    source flow/reports.tcl
    report_design_area > $out_dir/area.rpt
    report_wire_length -summary -detailed_route > $out_dir/wire_length.rpt
}

# TOUCHED NETS
# Setup and hold at each load of every net that the change routed, and through the used spares, in every
# scene: the same table from the start layout and from the ECO'd one shows what the change cost.
proc worst {scene delay args} {
    set paths [find_timing_paths {*}$args -scenes $scene -path_delay $delay -group_path_count 1]
    return [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
}
set table [open $out_dir/$::env(METAL_TABLE) w]
puts $table "# net pin scene setup_ps hold_ps"
set lists [open $::env(METAL_NETS)]
while {[gets $lists line] >= 0} {
    if {[string match #* $line]} continue
    set net [$block findNet [lindex $line 0]]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [sta::find_pin $name]
        foreach scene [lmap scene [get_scenes *] { get_name $scene }] {
            puts $table "[$net getName] $name $scene [worst $scene max -through $pin] [worst $scene min -through $pin]"
        }
    }
}
close $lists
close $table
puts "METAL REPORT DONE"
