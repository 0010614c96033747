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

# NOTE ON THE MEMORIES
set file [open $view]
set head [read $file 2000]
close $file
if {![regexp {comment : "Estimate: [^"]*typical view only} $head]} {
    fault "the library's comment lacks the note on the memories' typical views"
}
report "[dict size $found] ports"
finish
