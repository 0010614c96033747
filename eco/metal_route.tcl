source flow/settings.tcl
set out_dir $::env(STAGE_OUT)
set_thread_count $thread_count
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(STAGE_IN)/patched.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# The change stays below V4: its nets are routed on M2 to M4, the signal layers' bottom.
lassign [split $signal_layers -] bottom_layer top_layer
set metal_top_layer M4
set top_level [[$tech findLayer $metal_top_layer] getRoutingLevel]

# NETS
# From the patch session: new and changed nets are routed whole. A tapped net keeps its wire, which the router
# loads as it is, and gains a branch to each new pin.
set routed {}
set tapped {}
set lists [open $::env(STAGE_IN)/nets.txt]
while {[gets $lists line] >= 0} {
    if {[string match #* $line]} continue
    lassign $line name kind layers pins
    lappend routed $name
    if {$kind eq "tapped"} {
        dict set tapped $name [split $pins ,]
    }
}
close $lists

proc shapes_of {net} {
    set found {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $found
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [[$shape getVia] getTechVia]
            }
            lappend found [list via $via $rect]
        } else {
            lappend found [list wire [$shape getTechLayer] $rect]
        }
    }
    return $found
}

# HELD WIRES
# Every other net becomes special, with its wire as special shapes, so that the router can neither move nor
# rip it.
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $routed} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        foreach item [shapes_of $net] {
            lassign $item kind layer rect
            lassign $rect x0 y0 x1 y1
            if {$kind eq "via"} {
                odb::dbSBox_create $swire $layer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] NONE
            } else {
                odb::dbSBox_create $swire $layer {*}$rect NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "METAL ECO: $held nets held, [llength $routed] routed: [lsort $routed]"

# START SHAPES OF THE TAPPED NETS
# A shape is kept as its kind, layer or via name and box, so that the wire after the route can be held against it.
proc shape_keys {net} {
    return [lmap item [shapes_of $net] {
        lassign $item kind layer rect
        list $kind [$layer getName] {*}$rect
    }]
}

proc shape_level {item} {
    lassign $item kind layer rect
    if {$kind eq "via"} {
        return [[$layer getTopLayer] getRoutingLevel]
    }
    return [$layer getRoutingLevel]
}

set start_shapes {}
set router_top_level $top_level
foreach name [dict keys $tapped] {
    set net [$block findNet $name]
    dict set start_shapes $name [shape_keys $net]
    foreach item [shapes_of $net] {
        set router_top_level [expr {max($router_top_level, [shape_level $item])}]
    }
}
set router_top [[$tech findRoutingLayer $router_top_level] getName]

# ROUTE
# The routed nets keep to M2 to M4. The router's top layer is that of the highest wire of a tapped net, since
# it routes anew a net with wire above its top layer.
set_routing_layers -signal $bottom_layer-$metal_top_layer
set_net_routing -layers $bottom_layer-$metal_top_layer [lmap name $routed { $block findNet $name }]

# OVERFLOW GATE
# The stage stops on any overflow of the global route, or where no figure can be read.
source $::env(ECO_HOOKS)
utl::teeStringBegin
set route_failed [catch {global_route -verbose -congestion_report_file $out_dir/congestion.rpt} route_error]
set overflow [eco_route_overflow [utl::teeStringEnd]]
if {$route_failed} {
    error "METAL ECO: global route failed: $route_error"
}
if {![llength $overflow]} {
    error "METAL ECO: no overflow figure in the global route's output"
}
lassign $overflow overflow_h overflow_v overflow_total
if {$overflow_total > 0} {
    error "METAL ECO: global route overflow $overflow_total (max H $overflow_h, max V $overflow_v)"
}
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $router_top -output_drc $out_dir/route_drc.rpt \
    -verbose 1
write_def $out_dir/routed.def

# RESULTS
# Each tapped net must still hold every shape it had, and every routed net's new shapes must lie on M1 to M4.
set violations 0
if {[file exists $out_dir/route_drc.rpt]} {
    set report [open $out_dir/route_drc.rpt]
    set violations [llength [regexp -all -inline {violation type} [read $report]]]
    close $report
}
set lost_shapes 0
set high_shapes 0
set lists [open $out_dir/routed_nets.txt w]
puts $lists "# net kind shapes-kept shapes-added top-layer-of-added"
foreach name $routed {
    set net [$block findNet $name]
    set now [shape_keys $net]
    set before [expr {[dict exists $start_shapes $name] ? [dict get $start_shapes $name] : {}}]
    set kept 0
    foreach key $before {
        if {$key in $now} {
            incr kept
        } else {
            incr lost_shapes
        }
    }
    set added_top 0
    set added 0
    foreach item [shapes_of $net] {
        lassign $item kind layer rect
        if {[list $kind [$layer getName] {*}$rect] in $before} continue
        incr added
        set added_top [expr {max($added_top, [shape_level $item])}]
        if {[shape_level $item] > $top_level} {
            incr high_shapes
        }
    }
    set kind [expr {[dict exists $tapped $name] ? "tapped" : "routed"}]
    puts $lists "$name $kind $kept/[llength $before] $added [expr {$added_top ? [[$tech findRoutingLayer $added_top] getName] : "-"}]"
}
close $lists
set summary [open $out_dir/summary.txt w]
puts $summary "metal_route_overflow $overflow_total (max H $overflow_h, max V $overflow_v)"
puts $summary "metal_router_violations $violations"
puts $summary "metal_nets_routed [llength $routed]"
puts $summary "metal_nets_held $held"
puts $summary "metal_router_top $router_top"
puts $summary "metal_tapped_shapes_lost $lost_shapes"
puts $summary "metal_shapes_above_$metal_top_layer $high_shapes"
close $summary
puts "METAL ECO ROUTED: [llength $routed] nets, $violations router violations, $lost_shapes tapped shapes lost,\
    $high_shapes new shapes above $metal_top_layer"
