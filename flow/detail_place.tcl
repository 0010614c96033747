source flow/settings.tcl
set in_dir $::env(STAGE_IN)
set out_dir $::env(STAGE_OUT)
set_thread_count $thread_count

foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_db $in_dir/cse.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $synth_dont_use

# PORT BUFFERS
# buffer_ports passes over inputs under case analysis, so scan_en gets its buffer by hand.
buffer_ports -buffer_cell $port_buffer
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] eq $clock_port} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match "BUF*" [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    if {[$bterm getIoType] ne "INPUT"} {
        error "output [$bterm getName] has no buffer of its own"
    }
    set name [regsub -all {[][]} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer_$name -net_name port_net_$name
}

# SPARE CELLS
# Placed and held before the repairs and the legalizer, which then work around them.
source flow/spare_cells.tcl

# Slew, load and fanout repair buffers the reset and the scan enable before legalizing.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose -report_file_name $out_dir/placement.rpt

# REPORTS
estimate_parasitics -placement
report_design_area > $out_dir/area.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
report_worst_slack -max -digits 1 > $out_dir/slack.rpt
report_tns -digits 1 >> $out_dir/slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20 > $out_dir/electrical.rpt

write_db $out_dir/cse.odb
write_def $out_dir/cse.def
write_verilog $out_dir/cse.v

# Congestion from a trial global route, which is not kept
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt
