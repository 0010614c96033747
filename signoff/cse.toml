include = "signoff/cse.limits.toml"
design = "design_1060mhz.json"

[vars]
layout = "build/cse/final"           # -D layout=FOLDER judges another stage's DEF

[files]
synth = "build/cse/synth/cse.v"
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
model = ["tb/cse_trace_pkg.sv", "tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/cse_trace_pkg.sv", "tb/models/fakeram7_256x34.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
mode = "func"
workload = "test=workload"

# The block's own share of the specification's static drop, so that the core grid keeps the other half
[[goal]]
figure = "ir_drop_pct"
max = 1.0

[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "the register port addresses whole 32-bit registers, and the interface specification ignores the byte-address bits"
