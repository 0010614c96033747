# PLATFORM
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
} else {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set vt_order {LVT RVT SLVT}
set vt_suffix {LVT L RVT R SLVT SL}
set macro_masters {fakeregfile_64x64 fakeram7_256x34}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_order {
    lappend cell_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_lefs $lef_dir/$master.lef
}

# Slow corner: every Vt in order of preference, the macros' typical view last
set slow_libs {}
foreach vt $vt_order {
    lappend slow_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set macro_libs {}
foreach master $macro_masters {
    lappend macro_libs $lib_dir/$master.lib
}

# Fast corner for hold, every Vt; the macros keep their typical view
set fast_libs {}
foreach vt $vt_order {
    lappend fast_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
}

# Typical corner, for the timing views alone
set typical_libs {}
foreach vt $vt_order {
    lappend typical_libs \
        $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
}

# Scenes from the clock tree on: each mode at the slow and the fast corner
set corners [dict create SS $slow_libs FF $fast_libs]
set modes {func shift}
set report_scene func_SS

set top cse
set sdc_func constraints/cse_func.sdc
set sdc_shift constraints/cse_shift.sdc
set thread_count 4

# SYNTHESIS
# Flip-flops without a scan twin are barred, and scan flops come in only at the scan swap.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1*}

# FLOORPLAN
# Release 3.0 outline for the shader core's 27,000 um2 slot, derived from the 2.0 layout's figures: four
# channels of 18 um or more between eight banks in the width, the band, bank rows and strip in the height.
# It starts at 52.8% of the core, where the 1.0 outline was set from 48%.
set target_utilization 0.528        ;# cells and macros over the core at synthesis
set aspect_ratio 1.213              ;# core height over width
set core_size {139.32 169.02}
set core_margin 5.4                 ;# room for the supply ring
set site asap7sc7p5t
set row_height 0.27
set macro_halo 1.0
set macro_pin_halo 2.0               ;# around the memories, whose pin edges take every second M4 track
set pin_corner_width 3.0            ;# no cells on a box across a bank's pin edge where it meets the band
set pin_corner_depth 6.0
set min_tapped_row 14.0             ;# shorter rows beside a macro get no taps
set channel_density 0.60            ;# registers in a channel between paired banks
set band_track_use 0.65             ;# M2, M4 and M6 tracks taken by the nets across the band
set band_bus_bits 2760              ;# nets whose pin box crosses the band at x = 60 um, in the 2.0 final DEF
set keepout_size 20.0               ;# northeast corner, only M7 crosses it
set keepout_layers {M1 M2 M3 M4 M5 M6 M8 M9}
set side_pin_layers {M4 M6}
set south_pin_layers {M5 M7}
# Other south pins ahead of each chain's scan_in and scan_out, chain 0 first: the sequence delivered at 2.0,
# whose pins were then placed below their chains' share of a 146 um core. At a narrower core that rule would
# move four scan pins past register port pins and onto the other layer.
set south_scan_after {3 9 16 22 29 35 41 48 54 61 67 73 80 86 93 99}
set pin_size 0.2                    ;# depth of a pin into the die

set north_orient {MY R0}            ;# west and east bank of a pair
set south_orient {R180 MX}
set desc_orient R0

set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# POWER GRID
set rail_width 0.018
# M5 pairs every 2.7 um keep the M1 and M2 rails' runs short, beside the memories' halos too. The offset
# keeps every pair 0.2 um or more from the memories' pin edges, whose corners route out of the channels.
set m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.672}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.4 pitch 10.8 offset 2.0}
# M8 carries no signal, so its straps are as wide as the layer allows and about four of each rail cross a staging memory.
set m8_strap {width 2.0 spacing 1.6 pitch 7.2 offset 4.0}
set m9_strap {width 1.6 spacing 1.6 pitch 21.6 offset 4.0}
set macro_m5_pitch 1.35             ;# six pairs over a staging macro, onto its M4 bars
set macro_m7_strap {width 0.544 spacing 0.4 pitch 4.0 offset 1.5}
set ring_layers {M8 M9}
set ring_width 1.6
set ring_spacing 1.0
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# PLACEMENT
set place_density 0.55
set slvt_max_pct 25                 ;# the specification's limit on SLVT cells; LVT is free
set port_buffer BUFx4_ASAP7_75t_L

# SPARE CELLS
# Combinational spares for later metal-only fixes, placed and held before the detailed placement
# (flow/spare_cells.tcl). The mix of one cluster: masters and drives that the synthesized netlist uses
# (RVT, its main Vt; no xp or x1p drives, which synthesis bars; the library has no MUX2), no flops.
set spare_mix {
    INVx1_ASAP7_75t_R 4  INVx2_ASAP7_75t_R 2  BUFx2_ASAP7_75t_R 2
    NAND2x1_ASAP7_75t_R 3  NOR2x1_ASAP7_75t_R 3
    AOI21x1_ASAP7_75t_R 2  OAI21x1_ASAP7_75t_R 2  AOI22x1_ASAP7_75t_R 1  OAI22x1_ASAP7_75t_R 1  AOI211x1_ASAP7_75t_R 1
}
set spare_share 0.01                ;# of the netlist's standard cells; the cluster count follows from it and the mix
set spare_tie_master TIELOx1_ASAP7_75t_L
set spare_tie_fanout 16             ;# inputs a tie cell holds; a cluster gets as many ties as that takes
set spare_sequential {DFF* SDF* DHL* DLL* ICG* *LATCH*}   ;# masters that may never be spares

# CLOCK TREE
set clock_port core_clk
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set macro_clock_pins {clk rclk wclk}
set macro_clock_gate ICGx4_ASAP7_75t_L
set macro_clock_lead 20.0          ;# ps by which the memories' clock runs ahead of the registers at FF
set macro_clock_levels 5
set macro_clock_tap BUFx4_ASAP7_75t_L   ;# small input pin, since several can hang on one trunk net
set port_register_window 30.0       ;# ps, the clocks check's window on ASAP7
# The 6 ps hold floor that the block keeps for integration, plus the loss from the last hold repair to sign-off:
# 2.6 ps at 2.0 (+12.2 ps at global route, +9.6 ps at sign-off at FF), rounded up.
set hold_margin 10.0                ;# ps
set setup_margin 20.0               ;# ps; two layouts of one RTL at 833 ps ended 14 ps apart in setup at global route

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
# Share of each layer's tracks held back from global routing, for the cells' pin access on M2 and M3. At
# 833 ps the repairs put more cells into the band, and global route ended with one to three gcell edges a
# track over at the banks' pin corners, each beside free tracks, until M3 held back 20% and M4 none (record
# "Closure of the 1.2 GHz grade"). M5 to M7 carry no cell pins; the straps block their own tracks on every layer.
set layer_adjustments {M2 0.15 M3 0.20 M4 0 M5 0 M6 0 M7 0}
set route_end_iteration 64
# Rounds of rip-up and reroute at global route. The first 1.2 GHz layouts ended the incremental route with one
# or two gcell edges a track over, each beside free tracks, after the default 50.
set route_congestion_iterations 100

# FILL
# A gap takes fillers of its neighbours' Vt.
set fill_cells {}
foreach vt $vt_order {
    lappend fill_cells FILLERxp5_ASAP7_75t_[dict get $vt_suffix $vt] FILLER_ASAP7_75t_[dict get $vt_suffix $vt]
}
set physical_cells [concat $tap_master $fill_cells]

# VIEWS
set rc_rules $platform_dir/rcx_patterns.rules
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds {}
foreach vt $vt_order {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_[dict get $vt_suffix $vt]_220121a.gds
}
set gds_allow_empty {fake.*}

# SCAN
set scan_chains 16
set scan_tie_master TIELOx1_ASAP7_75t_L
set scan_tie_master_pin L
