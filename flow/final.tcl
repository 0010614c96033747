source flow/settings.tcl
set out_dir $::env(STAGE_OUT)
set_thread_count $thread_count
set ::clock_tree_built 1
source flow/scenes.tcl

# FILL
# The blockages at the banks' pin corners only steered the placement. Their rows are filled like the others,
# so that the wells there stay joined to the taps; the keep-out's blockage stays.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} continue
    odb::dbBlockage_destroy $blockage
}

# Plain fillers only: decap cells placed after routing can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $out_dir/placement.rpt
set open_faults [check_wiring]
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $out_dir/grid_$net.rpt
}

# DATABASE, DEF AND NETLISTS
write_db $out_dir/cse.odb
write_def $out_dir/cse.def
write_verilog -remove_cells $physical_cells $out_dir/cse.v
write_verilog -include_pwr_gnd $out_dir/cse_physical.v
foreach mode $modes {
    write_sdc -mode $mode $out_dir/cse_$mode.sdc
}

# REPORTS
extract_parasitics -ext_model_file $rc_rules -for_timing
source flow/reports.tcl
report_design_area > $out_dir/area.rpt
report_wire_length -summary -detailed_route > $out_dir/wire_length.rpt
set summary [open $out_dir/summary.txt a]
puts $summary "wiring_faults $open_faults"
close $summary
