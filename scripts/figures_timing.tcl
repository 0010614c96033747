source flow/settings.tcl
set out_dir $::env(FIGURES_OUT)
set corner $::env(FIGURES_CORNER)
set_thread_count $thread_count
set ::clock_tree_built 1

# ONE CORNER
# A second corner in the same session would let the slow cells stand in for the fast ones.
set libs [dict get [dict create SS $slow_libs TT $typical_libs FF $fast_libs] $corner]
foreach lib [concat $libs $macro_libs] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)/cse.odb
read_sdc $sdc_func
if {[info exists ::env(FIGURES_SPEF)] && $::env(FIGURES_SPEF) ne ""} {
    read_spef $::env(FIGURES_SPEF)
} else {
    extract_parasitics -ext_model_file $rc_rules -for_timing
}

set report [open $out_dir/timing_$corner.rpt w]
puts $report "corner $corner"
proc section {name} {
    puts $::report "== $name"
}
proc path_report {args} {
    with_output_to_variable text { report_checks {*}$args -fields {slew cap fanout} -digits 1 -format full_clock_expanded }
    puts $::report [string trim $text]
}

# WORST PATHS
section setup
path_report -path_delay max -group_path_count 1
section hold
path_report -path_delay min -group_path_count 1

# Hold into the memories, whose typical view carries a large hold time
set macro_cells {}
foreach master $macro_masters {
    lappend macro_cells {*}[get_cells -filter "ref_name == $master" *]
}
set macro_inputs {}
foreach pin [get_pins -of_objects $macro_cells -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni $macro_clock_pins} {
        lappend macro_inputs $pin
    }
}
section hold_macro
path_report -path_delay min -to $macro_inputs -group_path_count 1

# ONE-CYCLE PATH
# Bank read registers through the expansion crossbar to the lane register
if {$corner eq "SS"} {
    set read_registers [get_cells -regexp {gen_bank\[[0-9]+\]\.u_bank\.read_data\[[0-9]+\].*}]
    set lane_registers [get_cells -regexp {u_expand_xbar\.lane_data\[[0-9]+\].*}]
    puts $report "read_registers [llength $read_registers]"
    puts $report "lane_registers [llength $lane_registers]"
    section one_cycle
    path_report -path_delay max -from $read_registers -to $lane_registers -group_path_count 1
}

# CLOCK ARRIVAL
# Midway between the early and the late arrival, as the port clock check takes it
section clock
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
        lappend register_pins $pin
    }
}
set macro_pins {}
foreach pin [get_pins -of_objects $macro_cells] {
    if {[get_property $pin lib_pin_name] in $macro_clock_pins} {
        lappend macro_pins $pin
    }
}
foreach kind {register macro} {
    set count 0
    set sum 0.0
    foreach pin [set ${kind}_pins] {
        set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
        if {$count == 0 || $arrival < $min} {
            set min $arrival
            set min_pin [get_full_name $pin]
        }
        if {$count == 0 || $arrival > $max} {
            set max $arrival
            set max_pin [get_full_name $pin]
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {$count == 0} {
        error "no $kind clock pins"
    }
    puts $report [format "%s pins %d min %.1f mean %.1f max %.1f skew %.1f min_pin %s max_pin %s" \
        $kind $count $min [expr {$sum / $count}] $max [expr {$max - $min}] $min_pin $max_pin]
}
section end
close $report
