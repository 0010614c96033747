source flow/settings.tcl
set faults {}

proc fault {text} {
    lappend ::faults $text
    if {[llength $::faults] <= 25} {
        puts "FAIL $::view_name: $text"
    }
}

proc report {text} {
    puts "read-back $::view_name: $text"
}

proc finish {} {
    if {[llength $::faults]} {
        puts "READ-BACK $::view_name FAILED: [llength $::faults] faults"
        exit 1
    }
    puts "READ-BACK $::view_name PASSED"
    exit 0
}

# PORTS OF THE FINAL NETLIST
set ports [dict create]
set file [open $::env(VIEW_PORTS)]
foreach line [split [string trim [read $file]] "\n"] {
    dict set ports [lindex $line 0] [lindex $line 1]
}
close $file
if {![dict size $ports]} {
    error "no ports in $::env(VIEW_PORTS)"
}
