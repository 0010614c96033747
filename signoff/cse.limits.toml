kind = "block"
kit = "asap7"
cells = 100000                     # twice the planned size

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 2.0
macro_mw.fakeram7_256x34 = 1.2

# CLOCK
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# WEST: register read and write-back
[[timing.port]]
name = ["rr_*", "wb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# EAST: save and restore streams
[[timing.port]]
name = ["sv_*", "rs_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# SOUTH: command, register port, scan, clock and reset
[[timing.port]]
name = ["cmd_*", "csr_*", "scan_*", "core_clk", "rst_n"]
modes = ["func", "shift"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_max_save_cycles_per_register"
max = 2.0

[[goal]]
figure = "bench_max_restore_cycles_per_register"
max = 2.0

[[goal]]
figure = "bench_max_save_latency_cycles"
max = 7

[[goal]]
figure = "bench_max_restore_latency_cycles"
max = 6

# OUTLINE
# Release 3.0 takes the shader core's smaller slot, 8% below the 2.0 outline of 29,338 um2. It is set from
# the 2.0 layout's figures, where the 1.0 outline was set from a starting utilization of 48%.
[[goal]]
figure = "die_area_um2"
max = 27000

[[goal]]
figure = "die_aspect_ratio"
value = "die_height_um / die_width_um"
min = 1.0
max = 1.3

# POWER
# No more than release 2.1 on the same workload (88.74 mW), with the 0.5 mW by which two implementations
# of one RTL have differed.
[[goal]]
figure = "power_mw"
max = 89.24
