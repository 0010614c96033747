#!/usr/bin/env python3
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "GCLK", "rdata_out", "rd_out", "H", "L"}
NOT_CELLS = {"wire", "input", "output", "inout", "assign", "module", "endmodule", "reg", "supply0", "supply1"}
CELL = re.compile(r"^  ([\w$]+) (\\\S+|[\w$]+)\s*\((.*?)\n  \);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
HIERARCHY_DOT = re.compile(r"\.(?![^\[]*\])")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def owner_name(name):
    top = HIERARCHY_DOT.split(name)[0]
    return re.sub(r"\[\d+\]$", "[*]", top)


def is_register(kind):
    return kind.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF"))


def read_modules(path):
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"^module (\S+?)\((.*?)^endmodule", text, re.S | re.M):
        name, body = match.groups()
        cells = []
        for cell in CELL.finditer(body):
            kind, instance, pins = cell.groups()
            if kind in NOT_CELLS:
                continue
            # A bus pin of a macro takes a concatenation of nets.
            pairs = [(pin, net.strip()) for pin, value in PIN.findall(pins) for net in value.strip(" {}").split(",")]
            cells.append((kind, instance.lstrip("\\"), pairs))
        outputs = set()
        for high, low, port in re.findall(r"^  output (?:\[(\d+):(\d+)\] )?(\w+);", body, re.M):
            if high:
                outputs.update(f"{port}[{bit}]" for bit in range(int(low), int(high) + 1))
            else:
                outputs.add(port)
        modules[name] = (cells, outputs)
    if not modules:
        fail(f"{path}: no module read")
    declared = len(re.findall(r"^  [A-Za-z][\w$]* [\\A-Za-z_]\S*\s*\($", text, re.M))
    read = sum(len(cells) for cells, _ in modules.values())
    if declared != read:
        fail(f"{path}: {declared} instances in the text, {read} read")
    return modules


# HIERARCHICAL NETLIST
# Each module definition counts once for every instance below the top.
def count_hierarchical(modules, top):
    instances = Counter({top: 1})
    order = [top]
    for module in order:
        for kind, _, _ in modules[module][0]:
            if kind in modules:
                if kind not in instances:
                    order.append(kind)
                instances[kind] += instances[module]
    cells, registers = Counter(), Counter()
    for module in order:
        owner = re.sub(r"\$\d+$", "", module)
        for kind, _, _ in modules[module][0]:
            if kind in modules:
                continue
            cells[owner] += instances[module]
            if is_register(kind):
                registers[owner] += instances[module]
    return cells, registers


# FLAT NETLIST
# Only registers, clock gates and macros keep their hierarchical names. An unnamed cell goes to the module
# whose named cells its output cone reaches, or, where that cone reaches several, to the one among them
# that also drives its inputs; what is left is "(shared)".
def count_flat(cells, outputs):
    driver = {}
    readers = defaultdict(list)
    for index, (kind, name, pairs) in enumerate(cells):
        if not any(pin in OUTPUT_PINS for pin, _ in pairs):
            fail(f"{name}: no output pin of {kind} is known")
        for pin, net in pairs:
            if pin in OUTPUT_PINS:
                driver[net] = index
            else:
                readers[net].append(index)
    owners = [None if re.fullmatch(r"_\d+_", name) else owner_name(name) for _, name, _ in cells]

    forward = {}
    def reached(index):
        if index not in forward:
            found = set()
            for pin, net in cells[index][2]:
                if pin not in OUTPUT_PINS:
                    continue
                if net in outputs:
                    found.add("(port)")
                for reader in readers.get(net, []):
                    found |= {owners[reader]} if owners[reader] else reached(reader)
            forward[index] = frozenset(found)
        return forward[index]

    backward = {}
    def feeding(index):
        if index not in backward:
            found = set()
            for pin, net in cells[index][2]:
                source = driver.get(net)
                if pin in OUTPUT_PINS or source is None:
                    continue
                found |= {owners[source]} if owners[source] else feeding(source)
            backward[index] = frozenset(found)
        return backward[index]

    sys.setrecursionlimit(100000)
    counted, registers = Counter(), Counter()
    for index, (kind, _, _) in enumerate(cells):
        owner = owners[index]
        if owner is None:
            sinks = reached(index) - {"(port)"} or reached(index)
            common = sinks & feeding(index) if len(sinks) > 1 else sinks
            owner = next(iter(common)) if len(common) == 1 else "(shared)"
        counted[owner] += 1
        if is_register(kind):
            registers[owner] += 1
    return counted, registers


def count(path):
    modules = read_modules(path)
    used = {kind for cells, _ in modules.values() for kind, _, _ in cells}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top modules")
    if len(modules) > 1:
        return count_hierarchical(modules, tops[0])
    return count_flat(*modules[tops[0]])


# TABLE
def main():
    if len(sys.argv) not in (2, 3):
        print("usage: cell_owners.py NETLIST [NETLIST_AFTER]")
        sys.exit(2)
    results = [count(path) for path in sys.argv[1:]]
    owners = sorted(set().union(*(cells for cells, _ in results)), key=lambda owner: -results[-1][0][owner])
    if len(results) == 1:
        cells, registers = results[0]
        print("module\tcells\tregisters")
        for owner in owners:
            print(f"{owner}\t{cells[owner]}\t{registers[owner]}")
        print(f"total\t{sum(cells.values())}\t{sum(registers.values())}")
        return
    (before, before_registers), (after, after_registers) = results
    print("module\tcells before\tcells after\tchange\tregisters before\tregisters after")
    for owner in owners:
        print(f"{owner}\t{before[owner]}\t{after[owner]}\t{after[owner] - before[owner]:+d}"
              f"\t{before_registers[owner]}\t{after_registers[owner]}")
    print(f"total\t{sum(before.values())}\t{sum(after.values())}\t{sum(after.values()) - sum(before.values()):+d}"
          f"\t{sum(before_registers.values())}\t{sum(after_registers.values())}")


main()
