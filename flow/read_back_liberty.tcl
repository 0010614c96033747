set view_name liberty
source flow/read_back_common.tcl
set view $::env(VIEW_FILE)
set library_name [file rootname [file tail $view]]
set view_name "liberty $library_name"

if {[catch {read_liberty $view} message]} {
    fault "$view cannot be read: $message"
    finish
}
set libraries [get_libs *]
if {[llength $libraries] != 1 || [get_name [lindex $libraries 0]] ne $library_name} {
    fault "the file holds the libraries [lmap library $libraries { get_name $library }], not $library_name"
    finish
}
set cells [get_lib_cells $library_name/*]
if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $top} {
    fault "$library_name holds the cells [lmap cell $cells { get_name $cell }], not $top alone"
    finish
}

# PORTS
set found [dict create]
foreach pin [get_lib_pins -of_objects [lindex $cells 0]] {
    dict set found [get_name $pin] [get_property $pin direction]
}
dict for {name direction} $ports {
    if {![dict exists $found $name]} {
        fault "port $name is missing"
    } elseif {[dict get $found $name] ne $direction} {
        fault "port $name is [dict get $found $name], the netlist's is $direction"
    }
}
foreach name [dict keys $found] {
    if {![dict exists $ports $name]} {
        fault "port $name is not in the netlist"
    }
}

# ARCS
# Every input but the clock has its setup and hold check against core_clk, and every output its arc from
# core_clk. The register port ignores csr_addr[1:0], and func holds scan_en low, so those have none.
set arcless [dict create func {scan_en csr_addr[1] csr_addr[0]} shift {csr_addr[1] csr_addr[0]}]
set mode $::env(VIEW_MODE)
if {![dict exists $arcless $mode]} {
    fault "no rule for the arcs of mode $mode"
    finish
}
with_output_to_variable text { report_lib_cell $library_name/$top }
set arcs [dict create]
set from ""
foreach line [split $text "\n"] {
    if {[regexp {^ (\S+) -> (\S+)$} $line -> from to]} {
        continue
    }
    if {$from ne "" && [regexp {^  ([a-zA-Z][a-zA-Z ]*)$} $line -> role]} {
        dict lappend arcs $to [list $from $role]
    }
    set from ""
}
if {![dict size $arcs]} {
    fault "no arcs read from the report of $library_name/$top"
    finish
}
set counted 0
dict for {name direction} $found {
    if {$name eq $clock_port} continue
    set pin_arcs [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
    if {$name in [dict get $arcless $mode]} {
        if {[llength $pin_arcs]} {
            fault "port $name has [llength $pin_arcs] arcs, mode $mode gives it none"
        }
        continue
    }
    set roles [lmap arc $pin_arcs { expr {[lindex $arc 0] eq $clock_port ? [lindex $arc 1] : [continue]} }]
    set complete 1
    foreach role [expr {$direction eq "input" ? {setup hold} : {{Reg Clk to Q}}}] {
        if {$role ni $roles} {
            fault "port $name has no $role arc from $clock_port"
            set complete 0
        }
    }
    incr counted $complete
}
report "$counted ports with their arcs from $clock_port, none on [join [dict get $arcless $mode] {, }]"

# NOTE ON THE MEMORIES
set file [open $view]
set head [read $file 2000]
close $file
if {![regexp {comment : "Estimate: [^"]*typical view only} $head]} {
    fault "the library's comment lacks the note on the memories' typical views"
}
report "[dict size $found] ports"
finish
