# The delta-applied synthesized netlist as an unplaced DEF, so that the sign-off's equivalence checks can read it
# before any layout work.
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design cse
write_def $::env(DEF_OUT)
