set corner $::env(VIEW_CORNER)
set view_name "timing $corner"
source flow/read_back_common.tcl
set view_dir $::env(VIEW_DIR)

# NETLIST
# One corner a session, as sign-off times the block; with several loaded, the clock latencies mix them.
set corner_libs [dict create SS $slow_libs TT $typical_libs FF $fast_libs]
foreach lib [concat [dict get $corner_libs $corner] $macro_libs] {
    read_liberty $lib
}
if {[catch {read_verilog $view_dir/$top.v} message]} {
    fault "$view_dir/$top.v cannot be read: $message"
    finish
}
if {![link_design $top -no_black_boxes]} {
    fault "the netlist has cells that no library holds"
    finish
}
set found [dict create]
foreach port [get_ports *] {
    dict set found [get_name $port] [get_property $port direction]
}
dict for {name direction} $ports {
    if {![dict exists $found $name]} {
        fault "netlist port $name is missing"
    } elseif {[dict get $found $name] ne $direction} {
        fault "netlist port $name is [dict get $found $name], the final netlist's is $direction"
    }
}
if {[dict size $found] != [dict size $ports]} {
    fault "the netlist has [dict size $found] ports, the final netlist [dict size $ports]"
}

# SCENES
# Each mode at the corner, with the corner's parasitics
if {[catch {read_spef -name $corner $view_dir/${top}_$corner.spef} message]} {
    fault "${top}_$corner.spef cannot be read: $message"
    finish
}
foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty [concat [dict get $corner_libs $corner] $macro_libs] -spef $corner
}

# PARASITICS
# Every driver that has a load must be annotated; outputs left open have no wire.
set_scene func_$corner
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set open 0
foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        fault "${top}_$corner.spef: no pin or port $name"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        fault "${top}_$corner.spef leaves $name unannotated"
    } else {
        incr open
    }
}
if {![regexp {Found 0 partially} $text]} {
    fault "${top}_$corner.spef annotates some drivers in part"
}
report "${top}_$corner.spef: read, $open drivers without load and without wire"

# CONSTRAINTS
# Each mode's SDC is read alone into its own scenes; a line that names nothing stops the read.
foreach mode $modes {
    set sdc $view_dir/${top}_$mode.sdc
    set file [open $sdc]
    set text [read $file]
    close $file
    if {[regexp -line {^\s*source\s} $text]} {
        fault "$sdc sources another file"
    }
    set_mode $mode
    if {[catch {read_sdc $sdc} message]} {
        fault "$sdc cannot be read: $message"
        continue
    }
    report "$sdc: read"
}
foreach scene [get_scenes *] {
    set name [get_name $scene]
    foreach {side delay} {setup max hold min} {
        set paths [find_timing_paths -scenes $name -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            fault "$name has no $side path"
            continue
        }
        report "$name: worst $side slack [format %.1f [get_property [lindex $paths 0] slack]] ps"
    }
}
finish
