source flow/settings.tcl
set_thread_count $thread_count
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 1}]

# ONE CORNER
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)/cse.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
switch $::env(PARASITICS) {
    placement { estimate_parasitics -placement }
    global_route { estimate_parasitics -global_routing }
    extracted { extract_parasitics -ext_model_file $rc_rules -for_timing }
    default { error "PARASITICS must be placement, global_route or extracted" }
}

# CLASSES
# Each class is a set of start and end points; its worst setup path and the count of failing endpoints
# are reported at the slow corner.
proc cells_matching {pattern} {
    return [get_cells -quiet -regexp $pattern]
}

proc class_paths {name from to} {
    set options {}
    if {$from ne ""} {
        lappend options -from $from
    }
    if {$to ne ""} {
        lappend options -to $to
    }
    if {($from ne "" && [llength $from] == 0) || ($to ne "" && [llength $to] == 0)} {
        error "class $name matches nothing"
    }
    set paths [find_timing_paths -path_delay max {*}$options -group_path_count 100000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint]
    set worst ""
    set failing 0
    set below_25 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_path $path
        }
        if {$slack < 0} {
            incr failing
        }
        if {$slack < 25} {
            incr below_25
        }
    }
    if {$worst eq ""} {
        puts [format "CLASS %-14s no path" $name]
        return
    }
    set start [get_full_name [get_property $worst_path startpoint]]
    set end [get_full_name [get_property $worst_path endpoint]]
    puts [format "CLASS %-14s worst %7.1f ps, %5d endpoints, %4d failing, %4d under 25 ps, %s -> %s" \
        $name $worst [llength $paths] $failing $below_25 $start $end]
}

set read_registers [cells_matching {gen_bank\[[0-9]+\]\.u_bank\.read_data\[[0-9]+\].*}]
set lane_registers [cells_matching {u_expand_xbar\.lane_data\[[0-9]+\].*}]

class_paths all {} {}
class_paths table_words {} [cells_matching {u_formatter\.descriptor_words.*}]
class_paths east_outputs {} [get_ports {sv_* rs_ready}]
class_paths east_inputs [get_ports {sv_credit rs_*}] {}
class_paths west_outputs {} [get_ports {rr_ready wb_*}]
class_paths west_inputs [get_ports {rr_* wb_ready}] {}
class_paths south_outputs {} [get_ports {cmd_ready cmd_done csr_ack csr_rdata* scan_out*}]
class_paths south_inputs [get_ports {cmd_* csr_* rst_n}] {}
class_paths cmd_ready [get_ports {cmd_*}] [cells_matching {u_sequencer\.cmd_ready.*}]
class_paths scan_in [get_ports {scan_in*}] {}
class_paths one_cycle $read_registers $lane_registers
class_paths clock_gates {} [get_pins -hierarchical */ENA]
class_paths counters {} [cells_matching {u_regs\..*}]
