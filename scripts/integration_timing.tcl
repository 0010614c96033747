source flow/settings.tcl
set work $::env(INTEGRATION_WORK)
set corner $::env(INTEGRATION_CORNER)
set_thread_count $thread_count

# MODEL IN A WRAPPER
# Only this corner's cells are loaded, for the driving cell, so the model is the only cse cell.
set libs [dict get [dict create SS $slow_libs TT $typical_libs FF $fast_libs] $corner]
foreach lib $libs {
    read_liberty $lib
}
read_liberty $::env(VIEW_DIR)/cse_$corner.lib
read_verilog $work/wrapper.v
link_design cse_wrapper
source $work/wrapper.sdc

# Ideal inputs at time zero, so each report shows the model's own check or arc at the pin's slew
set report [open $work/model_$corner.rpt w]
puts $report "corner $corner"
puts $report [format "clock_pin_slew %.3f" [get_property [get_pins u_cse/core_clk] slew_max]]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq $clock_port} continue
    set pin [get_pins u_cse/$name]
    foreach delay {max min} {
        if {[get_property $port direction] eq "input"} {
            set target $pin
        } else {
            set target $port
        }
        with_output_to_variable text { report_checks -to $target -path_delay $delay -format full -digits 3 -unconstrained }
        puts $report "== port $name $delay"
        puts $report [string trim $text]
    }
}
puts $report "== end"
close $report
