source flow/settings.tcl
set out_dir $::env(STAGE_OUT)
set work_dir $out_dir/work
set sdc_corner $::env(VIEW_SDC_CORNER)
set_thread_count $thread_count
set ::clock_tree_built 1
set view_corners [dict create SS $slow_libs TT $typical_libs FF $fast_libs]
set memory_note "Estimate: the SRAM macros ([join $macro_masters {, }]) have a typical view only, which this model\
    uses at every corner."

# TIMING MODEL OF ONE MODE AND CORNER
# With several corners loaded, the fast model would take the slow clock-to-output.
set step [expr {[info exists ::env(VIEW_STEP)] ? $::env(VIEW_STEP) : ""}]
if {$step eq "model"} {
    set corner $::env(VIEW_CORNER)
    set library $::env(VIEW_MODEL)
    foreach lib [concat [dict get $view_corners $corner] $macro_libs] {
        read_liberty $lib
    }
    read_db $::env(STAGE_IN)/cse.odb
    extract_parasitics -ext_model_file $rc_rules -for_timing
    read_sdc $::env(VIEW_SDC)
    set model $out_dir/$library.lib
    write_timing_model -library_name $library $model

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

# CONSTRAINTS OF ONE CORNER
# Clock arrivals and reference pins come from a session with one corner alone. With every corner of both
# modes loaded, func_TT read 101.5 ps, the shift mode's figure, against 177.7 alone.
if {$step eq "constraints"} {
    set corner $::env(VIEW_CORNER)
    foreach lib [concat [dict get $view_corners $corner] $macro_libs] {
        read_liberty $lib
    }
    read_db $::env(STAGE_IN)/cse.odb
    extract_parasitics -ext_model_file $rc_rules -for_timing
    foreach mode $modes {
        set_mode $mode
        define_scene ${mode}_$corner -mode $mode -liberty [concat [dict get $view_corners $corner] $macro_libs]
    }
    foreach mode $modes {
        set_mode $mode
        read_sdc [set sdc_$mode]
        write_sdc -mode $mode $work_dir/cse_${mode}_$corner.sdc
    }

    # Offset of the hand-off SDC's reference registers from this corner's mean
    set file [open $work_dir/arrival_$corner.txt w]
    foreach mode $modes {
        set scene ${mode}_$corner
        set sdc $work_dir/cse_${mode}_$sdc_corner.sdc
        set handle [open $sdc]
        set text [read $handle]
        close $handle
        if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> name]} {
            error "$sdc names no reference pin"
        }
        with_output_to_variable report { report_arrival -scene $scene -digits 3 [get_pins $name] }
        if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
            error "no rising clock arrival at $name in $scene: $report"
        }
        set mean [mean_clock_arrival $clock_port $scene]
        puts $file [list $mode $mean $name [expr {($early + $late) / 2.0 - $mean}]]
    }
    close $file
    exit
}

# LIBRARIES AND DESIGN
# Neither the abstract nor the parasitics depend on the corner, so the slow libraries serve.
foreach lib [concat $slow_libs $macro_libs] {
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
# The hand-off SDC of each mode is the SS session's, because setup at SS binds. With one corner loaded its
# driving cells name no library, so a session at another corner takes that corner's buffer.
foreach mode $modes {
    set file [open $work_dir/cse_${mode}_$sdc_corner.sdc]
    set text [read $file]
    close $file
    set file [open $out_dir/cse_$mode.sdc w]
    puts $file "# Reference pins from the $sdc_corner session alone, the register nearest the mean clock arrival there."
    puts $file "# README.txt gives their offsets from the mean at the other corners."
    puts -nonewline $file $text
    close $file
}

# README
set tech [ord::get_db_tech]
set levels [lmap layer $keepout_layers { [$tech findLayer $layer] getRoutingLevel }]
set crossing [lmap layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    expr {$level >= [tcl::mathfunc::min {*}$levels] && $level <= [tcl::mathfunc::max {*}$levels]
        && [$layer getName] ni $keepout_layers ? [$layer getName] : [continue]}
}]
set arrival_rows {}
foreach corner [dict keys $view_corners] {
    set file [open $work_dir/arrival_$corner.txt]
    set row [format "%-8s" $corner]
    foreach line [split [string trim [read $file]] "\n"] {
        lassign $line mode mean pin offset
        dict set reference_pins $mode $pin
        append row [format "%-12s%-12s" [format "%.1f ps" $mean] [format "%+.1f ps" $offset]]
    }
    close $file
    lappend arrival_rows [string trimright $row]
}
set header [format "%-8s" Corner]
set rule [format "%-8s" ------]
foreach mode $modes {
    append header [format "%-12s%-12s" "$mode mean" "reference"]
    append rule [format "%-12s%-12s" ---------- ---------]
}
set file [open $out_dir/README.txt w]
puts $file "Hand-off views of cse, written from the final layout.

cse.gds          layout with the cell layouts merged in
cse.lef          abstract; the northeast $keepout_size x $keepout_size um keep-out is cut out of its outline
                 (OVERLAP) and out of the obstructions on every layer but [join $crossing {, }], which the
                 block's wires may cross
cse_SS.lib       timing models of the func mode, with scan_en low, one session each, from constraints
cse_TT.lib       without driving cells
cse_FF.lib
cse_shift_SS.lib timing models of the shift mode, with scan_en free, written like those of func
cse_shift_FF.lib
cse.v            final netlist, without taps and fillers
cse_SS.spef      parasitics; the platform's extraction rules have one model, so the three files are alike
cse_TT.spef
cse_FF.spef
cse_func.sdc     constraints of each mode, self-contained, for every corner
cse_shift.sdc

The SRAM macros have a typical view only, which the timing models use at every corner, so their figures
are estimates.

The port budgets count from the mean clock arrival at the registers. Each corner's figures below come
from a timing session with that corner alone. The SDC of each mode was written at $sdc_corner, because setup
binds there, so its reference pin is the register nearest the $sdc_corner mean. The table gives the mean at
each corner and how far the reference register's own arrival lies from it. The driving cells name no
library, so that every corner takes its own buffer.

[join [list [string trimright $header] [string trimright $rule] {*}$arrival_rows] "\n"]

Reference pins: [join [lmap {mode pin} $reference_pins { format "%s %s" $mode $pin }] {, }]."
close $file
