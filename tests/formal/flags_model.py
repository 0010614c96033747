import os

from pyosys import libyosys as ys

# Yosys takes no arguments for a script, so they come in the environment.
top = os.environ["FLAGS_TOP"]
output = os.environ["FLAGS_MODEL"]
sources = os.environ["FLAGS_SOURCES"].split()
design = ys.Design()


def run(command):
    ys.run_pass(command, design)


# ELABORATION
run(f"read_slang --top {top} " + " ".join(sources))
run(f"hierarchy -top {top}")
run("proc")
run("flatten")
# Arrays become plain registers here, so that the ones behind a clock gate are moved below with the rest.
run("memory -nordff")
run("opt_clean")

module = design.top_module()

# NET NAMES
# Bits joined by a connection of the module are one net.
parent = {}


def net(signal):
    name = ys.log_signal(signal)
    while parent.get(name, name) != name:
        name = parent[name]
    return name


for left, right in module.connections():
    for index in range(left.size()):
        a = net(left.extract(index, 1))
        b = net(right.extract(index, 1))
        if a != b:
            parent[a] = b

serial = 0


def fresh(stem):
    global serial
    serial += 1
    return ys.IdString(f"\\flags_model_{stem}_{serial}")


# GATED CLOCKS
# A register behind a clock gate takes the gate's enable and the gate's own clock, which is the edge
# at which the latch of the kit cell passes the enable.
gates = [cell for cell in module.cells_.values() if cell.type.str() == "\\ICGx1_ASAP7_75t_L"]
gated = {}
for gate in gates:
    enable = module.addWire(fresh("gate_enable"), 1)
    module.addOr(fresh("gate_or"), gate.getPort(ys.IdString("\\ENA")),
                 gate.getPort(ys.IdString("\\SE")), ys.SigSpec(enable))
    gated[net(gate.getPort(ys.IdString("\\GCLK")))] = (gate.getPort(ys.IdString("\\CLK")), ys.SigSpec(enable))

moved = 0
for cell in list(module.cells_.values()):
    if not cell.hasPort(ys.IdString("\\CLK")) or cell.type.str() == "\\ICGx1_ASAP7_75t_L":
        continue
    clock = cell.getPort(ys.IdString("\\CLK"))
    if clock.size() != 1 or net(clock) not in gated:
        continue
    source, enable = gated[net(clock)]
    kind = cell.type.str()
    if kind == "$dff":
        cell.type = ys.IdString("$dffe")
        cell.setParam(ys.IdString("\\EN_POLARITY"), ys.Const(1, 1))
        cell.setPort(ys.IdString("\\EN"), enable)
    elif kind == "$dffe":
        both = module.addWire(fresh("gate_and"), 1)
        own = cell.getPort(ys.IdString("\\EN"))
        if not cell.getParam(ys.IdString("\\EN_POLARITY")).as_bool():
            own = module.Not(fresh("gate_not"), own)
        module.addAnd(fresh("gate_and"), own, enable, ys.SigSpec(both))
        cell.setParam(ys.IdString("\\EN_POLARITY"), ys.Const(1, 1))
        cell.setPort(ys.IdString("\\EN"), ys.SigSpec(both))
    elif cell.type.str().startswith("$") and cell.is_builtin_ff():
        raise SystemExit(f"flags_model: {kind} {cell.name.str()} behind a clock gate is not handled")
    else:
        continue
    cell.setPort(ys.IdString("\\CLK"), source)
    moved += 1

for gate in gates:
    module.remove(gate)
ys.log(f"flags_model: {len(gates)} clock gates, {moved} registers moved to the core clock\n")

# CHECKS
# Only the harness's own checks stay. The elaboration assertion of the top level would be a second
# property for the proof engine, which then splits its effort between the two.
for cell in list(module.cells_.values()):
    if cell.type.str() == "$check" and "cse_flags_harness" not in cell.get_src_attribute():
        module.remove(cell)

run("opt_clean")
run(f"write_rtlil {output}")
