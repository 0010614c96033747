# SETTINGS
# Every module kept, each built in its place with the times of the whole design
set trace_hierarchy [expr {[info exists ::env(TRACE_HIERARCHY)] ? $::env(TRACE_HIERARCHY) : 0}]
# Another order of the gates; 0 is the flow's own
set trace_seed [expr {[info exists ::env(TRACE_SEED)] ? $::env(TRACE_SEED) : 0}]

# FLOW SCRIPT
# The synthesis script runs unchanged, with its two commands wrapped.
rename read_rtl read_rtl_flow
proc read_rtl {args} {
    if {$::trace_hierarchy} {
        set_keep_hierarchy -all -in_place
    }
    read_rtl_flow {*}$args
}

rename synthesize synthesize_flow
proc synthesize {args} {
    synthesize_flow {*}$args -seed $::trace_seed
}

source tools/synth.tcl
