source flow/settings.tcl
set out_dir $::env(STAGE_OUT)
set_thread_count $thread_count
set ::clock_tree_built 1
set sdc_func $::env(METAL_SDC_FUNC)
source flow/scenes.tcl
set block [ord::get_db_block]
extract_parasitics -ext_model_file $rc_rules -for_timing

# NEW PATHS
# Every path through an output of a spare that the ECO used, in each scene of the func mode at this period.
set pins {}
set channel [open $::env(METAL_CELLS)]
foreach name [split [string trim [read $channel]] \n] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend pins [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
        }
    }
}
close $channel
set table [open $out_dir/new_paths_[file rootname [file tail $sdc_func]].txt w]
puts $table "# scene setup_ps hold_ps (worst through the used spares' outputs, $sdc_func)"
foreach scene [lmap scene [get_scenes func_*] { get_name $scene }] {
    set row $scene
    foreach delay {max min} {
        set paths [find_timing_paths -through $pins -scenes $scene -path_delay $delay -group_path_count 1]
        lappend row [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    puts $table $row
}
close $table
report_checks -through $pins -path_delay max -scenes func_SS -fields {slew cap} -digits 1 \
    > $out_dir/new_paths_[file rootname [file tail $sdc_func]]_setup.rpt
puts "METAL PATHS DONE"
