lassign $argv out_dir
source flow/settings.tcl
set_thread_count $thread_count

# LIBRARIES
read_liberty -dont_use $synth_dont_use {*}$slow_libs
read_lef $tech_lef {*}$cell_lefs

# DESIGN
# The ECO's logic alone, between the start netlist's register outputs and the D pins that it drives.
read_rtl -top $::env(DELTA_TOP) {*}[lrange $argv 1 end]
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_sdc $::env(DELTA_SDC)
synthesize

# RESULTS
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 3 > $out_dir/checks.rpt
write_netlist $out_dir/delta.v
