# The flow's supply grid commands with a trial's settings, for the drop map of a grid trial on a finished
# layout. The trial's file sets what differs from flow/settings.tcl.
foreach net {VDD VSS} {
    set supply [$block findNet $net]
    foreach wire [$supply getSWires] {
        odb::dbSWire_destroy $wire
    }
    foreach port [$supply getBTerms] {
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_ring -grid core -layers $ring_layers -widths $ring_width -spacings $ring_spacing \
    -core_offsets [expr {($core_margin - 2 * $ring_width - $ring_spacing) / 2}]
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
    set strap [set [string tolower $layer]_strap]
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset] \
        {*}[expr {$layer in {M8 M9} ? "-extend_to_core_ring" : ""}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# MACRO GRID
define_pdn_grid -name memories -macro -cells $macro_masters -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid memories -layer M5 -width [dict get $m5_strap width] -spacing [dict get $m5_strap spacing] \
    -pitch $macro_m5_pitch -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
if {$macro_m7_strap ne ""} {
    add_pdn_stripe -grid memories -layer M7 -width [dict get $macro_m7_strap width] \
        -spacing [dict get $macro_m7_strap spacing] -pitch [dict get $macro_m7_strap pitch] \
        -offset [dict get $macro_m7_strap offset]
    add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch $v6_cut_pitch
    add_pdn_connect -grid memories -layers {M7 M8}
}
pdngen
