#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: netlist_ports.py NETLIST MODULE")
    netlist, module = sys.argv[1:]
    text = open(netlist).read()
    start = re.search(r"^\s*module\s+" + re.escape(module) + r"\b", text, re.M)
    if not start:
        sys.exit(f"netlist ports: no module {module} in {netlist}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                step = 1 if int(lsb) <= int(msb) else -1
                ports += [(f"{name}[{bit}]", direction) for bit in range(int(lsb), int(msb) + step, step)]
            else:
                ports.append((name, direction))
    if not ports:
        sys.exit(f"netlist ports: module {module} has no ports")
    for name, direction in ports:
        print(name, direction)


if __name__ == "__main__":
    main()
