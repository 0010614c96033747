include = "signoff/cse.limits.toml"
design = "eco/design_1060mhz.json"

[vars]
layout = "build/cse_metal/final"     # -D layout=FOLDER judges another ECO'd layout

[files]
synth = "build/cse_metal/synth/cse.v"
def = "$layout/cse.def"
gds = "$layout/cse.gds"

[[mode]]
name = "func"
sdc = ["constraints/cse_func_1060mhz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cse_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/cse_metal/src/tb/cse_trace_pkg.sv", "build/cse_metal/src/tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["build/cse_metal/src/tb/cse_trace_pkg.sv", "build/cse_metal/src/tb/models/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; the ECO adds no flop"

[power]
mode = "func"
workload = "test=workload"

# START
# Release 2.1 changes metal only: the routed and filled 2.0 database keeps its cells, places, wells, taps,
# fill, clock tree and every wire and via from V4 up.
[frozen]
start = "build/cse/final/cse.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 2.1 is a metal-only ECO from the 2.0 spare cells, routed on M1 to M4 and V1 to V3"

# The block's own share of the specification's static drop, so that the core grid keeps the other half
[[goal]]
figure = "ir_drop_pct"
max = 1.0

# ECO SIZE
# Fixed by the ECO plan before the first ECO run: the spares change their connections only, and the
# rerouted nets are the new, changed, tapped and tie nets, with a margin (see the plan's record).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20

[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "the register port addresses whole 32-bit registers, and the interface specification ignores the byte-address bits"
