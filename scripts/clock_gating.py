#!/usr/bin/env python3
"""Share of the registers whose clock comes through a clock gate, counted in a flat netlist."""

import argparse
import re
import sys
from pathlib import Path
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(.*?)\s*;\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;\s*$", re.S)


class NetlistError(Exception):
    pass


def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text.split("endmodule")
    if len(body) < 2:
        raise NetlistError("no endmodule")
    header, _, body = body[0].partition(";")
    if not header.strip().startswith("module"):
        raise NetlistError("no module header")
    # Escaped names end at white space and may hold semicolons, so split outside of them.
    statement = []
    escaped = False
    for char in body:
        if escaped and char.isspace():
            escaped = False
        elif char == "\\":
            escaped = True
        if char == ";" and not escaped:
            yield "".join(statement) + ";"
            statement = []
        else:
            statement.append(char)


def net_name(text):
    return text.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--flop", default=r"^(DFF|SDF)", help="masters of flip-flops")
    parser.add_argument("--gate", default=r"^ICG", help="masters of clock gates")
    parser.add_argument("--buffer", default=r"^(BUF|INV|HB|CKINV)", help="masters that pass a clock on")
    parser.add_argument("--macro", nargs="*", default=[], help="memory masters")
    parser.add_argument("--macro-clock-pins", nargs="*", default=["clk", "rclk", "wclk"])
    parser.add_argument("--clock-pin", default="CLK")
    parser.add_argument("--gate-output", default="GCLK")
    parser.add_argument("--buffer-input", default="A")
    parser.add_argument("--outputs", nargs="*", default=["Y", "Q", "QN", "GCLK"], help="output pins of cells")
    arguments = parser.parse_args()

    flop = re.compile(arguments.flop)
    gate = re.compile(arguments.gate)
    buffer = re.compile(arguments.buffer)

    try:
        with open(arguments.netlist) as handle:
            text = handle.read()
        inputs = set()
        aliases = {}
        instances = {}
        drivers = {}
        for statement in statements(text):
            stripped = statement.strip()
            if not stripped or stripped == ";":
                continue
            word = stripped.split(None, 1)[0]
            if word in ("output", "inout", "wire"):
                continue
            if word == "input":
                match = PORT.match(stripped)
                if not match:
                    raise NetlistError(f"unreadable input declaration: {stripped[:80]}")
                inputs.update(name.strip() for name in match.group(1).split(","))
                continue
            if word == "assign":
                match = ASSIGN.match(stripped)
                if not match:
                    raise NetlistError(f"unreadable assignment: {stripped[:80]}")
                aliases[net_name(match.group(1))] = net_name(match.group(2))
                continue
            match = INSTANCE.match(stripped)
            if not match:
                raise NetlistError(f"unreadable statement: {stripped[:80]}")
            master, name, body = match.groups()
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
            if not pins and body.strip():
                raise NetlistError(f"unreadable connections of {name}")
            instances[name] = (master, pins)
            for pin, net in pins.items():
                if pin in arguments.outputs and net:
                    drivers[net] = (name, pin)
    except (OSError, NetlistError) as error:
        print(f"FAIL {Path(arguments.netlist).name}: {error}")
        return 1

    def source(net):
        """The clock gate, or the input port, that the net's clock comes from."""
        seen = set()
        while True:
            if net in seen:
                raise NetlistError(f"loop through {net}")
            seen.add(net)
            if net in aliases:
                net = aliases[net]
                continue
            base = net.split("[")[0].strip()
            if net in inputs or base in inputs:
                return "port", net
            if net not in drivers:
                raise NetlistError(f"no driver for clock net {net}")
            name, pin = drivers[net]
            master = instances[name][0]
            if gate.search(master) and pin == arguments.gate_output:
                return "gate", name
            if buffer.search(master) and arguments.buffer_input in instances[name][1]:
                net = instances[name][1][arguments.buffer_input]
                continue
            raise NetlistError(f"clock net {net} driven by {master} {name}/{pin}, neither buffer nor clock gate")

    flops = Counter()
    gated = Counter()
    gates = Counter()
    macro_pins = 0
    macro_gated = 0
    try:
        for name, (master, pins) in instances.items():
            if gate.search(master):
                gates[master] += 1
                continue
            unit = re.sub(r"\[\d+\]", "", name.lstrip("\\").split(".")[0])
            if flop.search(master):
                if arguments.clock_pin not in pins or not pins[arguments.clock_pin]:
                    raise NetlistError(f"flip-flop {name} has no clock connection")
                kind, _ = source(pins[arguments.clock_pin])
                flops[unit] += 1
                gated[unit] += kind == "gate"
            elif master in arguments.macro:
                for pin in arguments.macro_clock_pins:
                    if pin in pins:
                        kind, _ = source(pins[pin])
                        macro_pins += 1
                        macro_gated += kind == "gate"
    except NetlistError as error:
        print(f"FAIL {Path(arguments.netlist).name}: {error}")
        return 1

    total = sum(flops.values())
    if total == 0:
        print(f"FAIL {Path(arguments.netlist).name}: no flip-flops matching {arguments.flop}")
        return 1
    if arguments.macro and macro_pins == 0:
        print(f"FAIL {Path(arguments.netlist).name}: no clock pins on the memories {' '.join(arguments.macro)}")
        return 1
    behind = sum(gated.values())
    print(f"clock_gating registers {total} gated {behind} share {100.0 * behind / total:.1f}% "
          f"gates {sum(gates.values())} memory_clock_pins {macro_pins} gated {macro_gated}")
    for unit in sorted(flops):
        print(f"unit {unit} registers {flops[unit]} gated {gated[unit]} "
              f"share {100.0 * gated[unit] / flops[unit]:.1f}%")
    for master in sorted(gates):
        print(f"gate {master} {gates[master]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
