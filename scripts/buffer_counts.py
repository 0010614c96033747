#!/usr/bin/env python3
"""Cells that the layout's repairs inserted, by the name each repair gives them, with their area."""

import argparse
import re
import sys

# Name prefixes of the cells that each repair inserts
KINDS = [
    ("hold", r"hold\d+"),
    ("setup rebuffer", r"rebuffer\d+"),
    ("slew and load", r"load_slew\d+"),
    ("capacitance", r"max_cap\d+"),
    ("split", r"split\d+"),
    ("wire", r"wire\d+"),
    ("port buffer", r"(input|output)\d+"),
]


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = float(width) * float(height)
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the area of each master")
    args = parser.parse_args()
    sizes = read_sizes(args.lef)
    text = open(args.def_file).read()
    block = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not block:
        sys.exit(f"buffer counts: no COMPONENTS in {args.def_file}")
    counts = {kind: [0, 0.0] for kind, _ in KINDS}
    read = 0
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", block[2], re.M):
        read += 1
        for kind, pattern in KINDS:
            if re.fullmatch(pattern, name):
                if master not in sizes:
                    sys.exit(f"buffer counts: no size for {master}")
                counts[kind][0] += 1
                counts[kind][1] += sizes[master]
                break
    if read != int(block[1]):
        sys.exit(f"buffer counts: read {read} of {block[1]} components")
    print(f"{'kind':<16}{'cells':>8}{'area_um2':>11}")
    for kind, (cells, area) in counts.items():
        print(f"{kind:<16}{cells:>8}{area:>11.1f}")
    repair = [counts[kind] for kind, _ in KINDS if kind not in ("hold", "port buffer")]
    print(f"{'repair, all':<16}{sum(c for c, _ in repair):>8}{sum(a for _, a in repair):>11.1f}")


if __name__ == "__main__":
    main()
