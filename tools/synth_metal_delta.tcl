lassign $argv out_dir source_file
source flow/settings.tcl
set_thread_count $thread_count

# LIBRARIES
# Only the masters of the 2.0 spare clusters may be used, so every gate of the delta takes a spare.
read_liberty {*}$slow_libs
read_lef $tech_lef {*}$cell_lefs
set spare_masters [dict keys $spare_mix]
set barred {}
foreach cell [get_lib_cells *] {
    if {[get_name $cell] ni $spare_masters} {
        lappend barred $cell
    }
}
set_dont_use $barred

# DESIGN
read_rtl -top cse_error_pending_delta $source_file
set_design_rules -same_polarity
synthesize

# RESULTS
report_cell_usage > $out_dir/cell_usage.rpt
write_netlist $out_dir/delta.v
