source flow/settings.tcl
set in_dir $::env(STAGE_IN)
set out_dir $::env(STAGE_OUT)
set_thread_count $thread_count

read_db $in_dir/cse.odb
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The keep-out's routing blockages cut the ring and the straps, so the ring stays open below it.
# Only M8 and M9 reach out to the ring, which keeps the pin layers clear at the edges.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_ring -grid core -layers $ring_layers -widths $ring_width -spacings $ring_spacing \
    -core_offsets [expr {($core_margin - 2 * $ring_width - $ring_spacing) / 2}]
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
# M2 doubles the rails, as in the kit's own grid, to carry the vias up from M1.
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7} {
    set strap [set [string tolower $layer]_strap]
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
foreach layer {M8 M9} {
    set strap [set [string tolower $layer]_strap]
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset] -extend_to_core_ring
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# MACRO GRID
# M5 straps cross each memory and land on its M4 supply bars. The memories draw three quarters of the
# block's power, so M7 over them is twice as dense as the core's and takes their current up to M8.
define_pdn_grid -name memories -macro -cells $macro_masters -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid memories -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
    -pitch $macro_m5_pitch -offset 1.0
add_pdn_stripe -grid memories -layer M7 -width [dict get $macro_m7_strap width] \
    -spacing [dict get $macro_m7_strap spacing] -pitch [dict get $macro_m7_strap pitch] \
    -offset [dict get $macro_m7_strap offset]
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid memories -layers {M7 M8}

pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $out_dir/grid_$net.rpt
}

write_db $out_dir/cse.odb
write_def $out_dir/cse.def
