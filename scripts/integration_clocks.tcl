source flow/settings.tcl
set work $::env(INTEGRATION_WORK)
set corner $::env(INTEGRATION_CORNER)
set_thread_count $thread_count
set ::clock_tree_built 1

# FINAL LAYOUT AT ONE CORNER
set libs [dict get [dict create SS $slow_libs TT $typical_libs FF $fast_libs] $corner]
foreach lib [concat $libs $macro_libs] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)/cse.odb
read_sdc $sdc_func
extract_parasitics -ext_model_file $rc_rules -for_timing

# PORT REGISTERS
# The flops on a path to or from a port; clock gates and macros are left out, as in the layout's check.
set port_registers {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq $clock_port} continue
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only]
    } else {
        set pins [get_fanin -to $port -startpoints_only]
    }
    foreach pin $pins {
        set inst [$pin instance]
        if {$inst eq "NULL" || [get_property $inst is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $inst -filter "direction == output"] { sta::is_clock $out }]} continue
        set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
        if {[llength $clock_pin]} {
            dict lappend port_registers [get_full_name $clock_pin] $name
        }
    }
}

# Midway between the early and the late arrival
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
        lappend register_pins $pin
    }
}
set report [open $work/clocks_$corner.rpt w]
puts $report "corner $corner"
puts $report [format "mean_clock_arrival %.3f" [mean_clock_arrival $clock_port]]
foreach kind {register port} {
    set pins [expr {$kind eq "register" ? $register_pins : [get_pins [dict keys $port_registers]]}]
    set count 0
    set sum 0.0
    foreach pin $pins {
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
    puts $report [format "%s pins %d min %.3f mean %.3f max %.3f min_pin %s max_pin %s" \
        $kind $count $min [expr {$sum / $count}] $max $min_pin $max_pin]
}
# Each port register with its arrival and the first port it serves, for the spread by edge
dict for {pin ports} $port_registers {
    set arrival [expr {([get_property [get_pins $pin] arrival_min_rise] + [get_property [get_pins $pin] arrival_max_rise]) / 2.0}]
    puts $report [format "port_register %s %.3f %s" $pin $arrival [lindex $ports 0]]
}
puts $report "end"
close $report
