include = "signoff/cse.limits.toml"
design = "eco/design.json"

[vars]
layout = "build/cse_eco/final"       # -D layout=FOLDER judges another ECO'd layout

[files]
synth = "build/cse_eco/synth/cse.v"
def = "$layout/cse.def"
gds = "$layout/cse.gds"

[[mode]]
name = "func"
sdc = ["constraints/cse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cse_shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/cse_eco/src/tb/cse_trace_pkg.sv", "build/cse_eco/src/tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["build/cse_eco/src/tb/cse_trace_pkg.sv", "build/cse_eco/src/tb/models/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, and the ECO's flops join a chain on the routed database"

[power]
mode = "func"
workload = "test=workload"

# START
# The routed and filled 1.1 database, which the ECO only adds to
[frozen]
start = "build/cse/final/cse.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.2 is a functional ECO on the routed 1.1 database: no start cell moves or goes, and the block's outline, ports and pins stay as delivered"

# The block's own share of the specification's static drop, so that the core grid keeps the other half
[[goal]]
figure = "ir_drop_pct"
max = 1.0

# ECO SIZE
# The plan's estimates with their margins, fixed before the first ECO run (see the ECO record)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# 99 cells of the delta and up to 30 repair buffers, with 25% margin
[[goal]]
figure = "cells_added"
max = 160

# About 190 new and changed nets, with room for the neighbours that the detailed router rips up
[[goal]]
figure = "nets_rerouted"
max = 400

[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "the register port addresses whole 32-bit registers, and the interface specification ignores the byte-address bits"
