source flow/settings.tcl
set out_dir $::env(STAGE_OUT)
set_thread_count $thread_count
set ::clock_tree_built 1
source flow/scenes.tcl

# ROUTE
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/congestion.rpt -allow_congestion -verbose \
    -congestion_iterations $route_congestion_iterations

# REPAIR ON GLOBAL ROUTES
# Nets that the repairs touch are routed again at the end of the session.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
file delete -force $out_dir/congestion_repaired.rpt

# The router writes its congestion report from every marker in the database, so the first route's markers
# are taken off here. Otherwise the report after the repairs shows edges that the final routes no longer
# overfill, and the gate below judges routes that detailed routing never sees.
set first_markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$first_markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $first_markers
}
global_route -start_incremental
repair_design
# One call for both: a setup repair on its own is taken back where it costs hold slack.
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -verbose
# Hold repair can size a buffer down until it misses the slew limit.
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt \
    -congestion_iterations $route_congestion_iterations -verbose
check_placement -verbose -report_file_name $out_dir/placement.rpt

# ANTENNAS
# The technology has no antenna rules today; the check stays so that a rule added later is seen.
if {[check_antennas -report_file $out_dir/antenna.rpt]} {
    repair_antennas -jumper_only
    check_antennas -report_file $out_dir/antenna_repaired.rpt
}

# REPORTS
estimate_parasitics -global_routing
source flow/reports.tcl
report_wire_length -summary -global_route > $out_dir/wire_length.rpt

write_db $out_dir/cse.odb
write_def $out_dir/cse.def
write_verilog $out_dir/cse.v
write_global_route_segments $out_dir/cse.segments

# Detailed routing starts only from global routes within every gcell edge's adjusted capacity.
if {[catch {exec python3 scripts/route_overflow.py --written-if-over $out_dir/congestion_repaired.rpt} result]} {
    puts $result
    error "global routes over capacity, see $out_dir/congestion_repaired.rpt"
}
puts $result
