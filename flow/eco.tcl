source flow/settings.tcl
set out_dir $::env(STAGE_OUT)
set_thread_count $thread_count
set ::clock_tree_built 1
source flow/scenes.tcl

# TIMING ON THE ROUTED WIRES
extract_parasitics -ext_model_file $rc_rules -for_timing
# The routed database is repaired again where a hold path keeps less than this margin, which the block keeps
# for integration. Flat timing at the core level can read hold inside a block a few ps worse than the block's
# own run (4 to 6 ps on another ASAP7 design); no core-level run of this block has measured it.
set routed_hold_floor 6.0
set setup_misses [llength [find_timing_paths -path_delay max -slack_max -0.001 -group_path_count 1]]
set hold_misses [llength [find_timing_paths -path_delay min -slack_max [expr {$routed_hold_floor - 0.001}] \
    -group_path_count 1]]
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Only where a path or a limit misses on the routed wires, or hold falls under its floor, and only the nets that
# the repair touches are routed again.
if {$setup_misses || $hold_misses || $limit_misses} {
    global_route -start_incremental
    repair_design
    # One call for both: a setup repair on its own is taken back where it costs hold slack.
    repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -verbose
    # Hold repair can size a buffer down until it misses the slew limit.
    repair_design
    detailed_placement
    global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
    check_placement -verbose -report_file_name $out_dir/placement.rpt

    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $out_dir/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_end_iter $route_end_iteration -verbose 1
    set violations [detailed_route_num_drvs]
    check_antennas -report_file $out_dir/antenna.rpt
    write_db $out_dir/cse.odb
    write_def $out_dir/cse.def
} else {
    # Extraction has dropped the router's patches from this session, so the routed files go on as they are.
    puts "ECO: no path misses setup or the hold floor and no limit is broken, the routed database stays as it is"
    file copy -force $::env(STAGE_IN)/cse.odb $::env(STAGE_IN)/cse.def $out_dir
    if {![regexp -line {^router_violations (\d+)$} [read [open $::env(STAGE_IN)/summary.txt]] -> violations]} {
        error "no router violation count in $::env(STAGE_IN)/summary.txt"
    }
}
write_verilog $out_dir/cse.v

# REPORTS
extract_parasitics -ext_model_file $rc_rules -for_timing
source flow/reports.tcl
set summary [open $out_dir/summary.txt a]
puts $summary "router_violations $violations"
close $summary
