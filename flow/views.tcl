source flow/settings.tcl
set out_dir $::env(STAGE_OUT)
set_thread_count $thread_count
set ::clock_tree_built 1
set view_corners [dict create SS $slow_libs TT $typical_libs FF $fast_libs]
set memory_note "Estimate: the SRAM macros ([join $macro_masters {, }]) have a typical view only, which this model\
    uses at every corner."

# TIMING MODEL OF ONE CORNER
# With several corners loaded, the fast model would take the slow clock-to-output.
if {[info exists ::env(VIEW_CORNER)] && $::env(VIEW_CORNER) ne ""} {
    set corner $::env(VIEW_CORNER)
    foreach lib [concat [dict get $view_corners $corner] $macro_libs] {
        read_liberty $lib
    }
    read_db $::env(STAGE_IN)/cse.odb
    extract_parasitics -ext_model_file $rc_rules -for_timing
    read_sdc $::env(VIEW_SDC)
    set model $out_dir/cse_$corner.lib
    write_timing_model -library_name cse_$corner $model

    # The library's own comment attribute carries the note, so it travels with the file.
    set file [open $model]
    set text [read $file]
    close $file
    if {![regsub {comment : "";} $text "comment : \"$memory_note\";" text]} {
        error "$model has no empty comment attribute to take the note"
    }
    set file [open $model w]
    puts -nonewline $file $text
    close $file
    exit
}

# LIBRARIES AND DESIGN
dict for {corner libs} $view_corners {
    foreach lib $libs {
        read_liberty $lib
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $::env(STAGE_IN)/cse.odb

# ABSTRACT
# Every layer in use is blocked over the die; the keep-out is cut out of it afterwards.
write_abstract_lef -bloat_occupied_layers $out_dir/cse_abstract.lef

# PARASITICS
# The platform's extraction rules hold a single model, so every corner's SPEF comes from it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
foreach corner [dict keys $view_corners] {
    write_spef $out_dir/cse_$corner.spef
}

# CONSTRAINTS
# Every corner is loaded, so that the register that the port budgets count from is the one nearest the
# mean clock arrival at all of them.
extract_parasitics -ext_model_file $rc_rules -for_timing
foreach mode $modes {
    set_mode $mode
    dict for {corner libs} $view_corners {
        define_scene ${mode}_$corner -mode $mode -liberty [concat $libs $macro_libs]
    }
}
foreach mode $modes {
    set_mode $mode
    read_sdc [set sdc_$mode]
    write_sdc -mode $mode $out_dir/cse_$mode.sdc
}

# README
set tech [ord::get_db_tech]
set levels [lmap layer $keepout_layers { [$tech findLayer $layer] getRoutingLevel }]
set crossing [lmap layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    expr {$level >= [tcl::mathfunc::min {*}$levels] && $level <= [tcl::mathfunc::max {*}$levels]
        && [$layer getName] ni $keepout_layers ? [$layer getName] : [continue]}
}]
set arrivals [lmap corner [dict keys $view_corners] {
    format "%s %.1f ps" $corner [mean_clock_arrival $clock_port func_$corner]
}]
set file [open $out_dir/README.txt w]
puts $file "Hand-off views of cse, written from the final layout.

cse.gds          layout with the cell layouts merged in
cse.lef          abstract; the northeast $keepout_size x $keepout_size um keep-out is cut out of its outline
                 (OVERLAP) and out of the obstructions on every layer but [join $crossing {, }], which the
                 block's wires may cross
cse_SS.lib       timing models of the func mode, one session each, from constraints without driving cells
cse_TT.lib
cse_FF.lib
cse.v            final netlist, without taps and fillers
cse_SS.spef      parasitics; the platform's extraction rules have one model, so the three files are alike
cse_TT.spef
cse_FF.spef
cse_func.sdc     constraints of each mode, self-contained
cse_shift.sdc

The SRAM macros have a typical view only, which the timing models use at every corner, so their figures
are estimates.

The port budgets count from the mean clock arrival at the registers, [join $arrivals {, }].
The SDC names the register nearest it at every corner as the reference pin."
close $file
