#!/usr/bin/env python3
"""Figures of a routed build, read from the timing sessions' reports and the clock gating count."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
PATH_LINE = re.compile(r"^\s*((?:-?\d+(?:\.\d+)?\s+)+)([v^])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
CLOCK_LINE = re.compile(r"^(register|macro) pins (\d+) min (-?[\d.]+) mean (-?[\d.]+) max (-?[\d.]+) skew ([\d.]+) "
                        r"min_pin (\S+) max_pin (\S+)$")
GATING_LINE = re.compile(r"^clock_gating registers (\d+) gated (\d+) share ([\d.]+)% gates (\d+) "
                         r"memory_clock_pins (\d+) gated (\d+)$")


class ReportError(Exception):
    pass


def sections(path):
    """Lines of each '== name' section of a timing report."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"{Path(path).name}: {error.strerror}")
    found = {}
    name = None
    for line in lines:
        if line.startswith("== "):
            name = line[3:].strip()
            found[name] = []
        elif name is not None:
            found[name].append(line)
    if "end" not in found:
        raise ReportError(f"{Path(path).name}: cut short, no end marker")
    return found


def path(lines, label, side):
    """Start, end, slack and the data path's steps of one path report."""
    text = "\n".join(lines)
    start = re.search(r"^Startpoint: (\S+)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    kind = re.search(r"^Path Type: (max|min)", text, re.M)
    slack = re.search(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)", text, re.M)
    arrival = re.search(r"^\s*(-?\d+(?:\.\d+)?)\s+data arrival time", text, re.M)
    for name, match in (("Startpoint", start), ("Endpoint", end), ("Path Type", kind), ("slack", slack),
                        ("data arrival time", arrival)):
        if not match:
            raise ReportError(f"{label}: no {name} line")
    if kind.group(1) != side:
        raise ReportError(f"{label}: a {kind.group(1)} path where a {side} path belongs")
    steps = []
    launch = None
    for line in lines:
        if "data arrival time" in line:
            break
        match = PATH_LINE.match(line)
        if not match:
            continue
        numbers = match.group(1).split()
        if len(numbers) < 2:
            raise ReportError(f"{label}: unreadable path line: {line.strip()}")
        pin = match.group(3)
        delay, time = float(numbers[-2]), float(numbers[-1])
        if launch is None:
            if pin.split("/")[0] == start.group(1) or pin == start.group(1):
                launch = time
                steps.append((delay, time, pin, match.group(4) or "port"))
            continue
        steps.append((delay, time, pin, match.group(4) or "port"))
    if launch is None or len(steps) < 2:
        raise ReportError(f"{label}: no data path from {start.group(1)}")
    data = steps[1:]
    return {
        "label": label,
        "start": start.group(1),
        "end": end.group(1),
        "end_pin": data[-1][2],
        "slack": float(slack.group(1)),
        "launch": launch,
        "arrival": float(arrival.group(1)),
        "cells": len(data),
        "largest": sorted(data, key=lambda step: -step[0])[:3],
        "lines": [line for line in lines if line.strip()],
    }


def describe(figure):
    largest = ", ".join(f"{pin} ({cell}) {delay:.1f}" for delay, _, pin, cell in figure["largest"])
    return (f"{figure['label']}: slack {figure['slack']:+.1f} ps, {figure['start']} to {figure['end_pin']}, "
            f"clock at the start {figure['launch']:.1f} ps, data path {figure['arrival'] - figure['launch']:.1f} ps "
            f"in {figure['cells']} steps; largest {largest}")


def clock(lines, label):
    found = {}
    for line in lines:
        match = CLOCK_LINE.match(line.strip())
        if match:
            found[match.group(1)] = match.groups()
        elif line.strip():
            raise ReportError(f"{label}: unreadable clock line: {line.strip()}")
    for kind in ("register", "macro"):
        if kind not in found:
            raise ReportError(f"{label}: no {kind} clock line")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", help="folder of timing_SS.rpt, timing_TT.rpt, timing_FF.rpt and clock_gating.txt")
    arguments = parser.parse_args()
    folder = Path(arguments.directory)

    try:
        reports = {corner: sections(folder / f"timing_{corner}.rpt") for corner in CORNERS}
        for corner, found in reports.items():
            for name in ("setup", "hold", "hold_macro", "clock") + (("one_cycle",) if corner == "SS" else ()):
                if name not in found:
                    raise ReportError(f"timing_{corner}.rpt: no section {name}")

        one_cycle = path(reports["SS"]["one_cycle"], "one-cycle path at SS", "max")
        worst = {}
        clocks = {}
        for corner in CORNERS:
            for name, label, side in (("setup", "setup", "max"), ("hold", "hold", "min"),
                                      ("hold_macro", "hold into a memory", "min")):
                worst[corner, name] = path(reports[corner][name], f"{label} at {corner}", side)
            clocks[corner] = clock(reports[corner]["clock"], f"clock at {corner}")

        gating_file = folder / "clock_gating.txt"
        try:
            gating_lines = gating_file.read_text().splitlines()
        except OSError as error:
            raise ReportError(f"{gating_file.name}: {error.strerror}")
        gating = GATING_LINE.match(gating_lines[0]) if gating_lines else None
        if not gating:
            raise ReportError(f"{gating_file.name}: no clock_gating line")
    except ReportError as error:
        print(f"FAIL {error}")
        return 1

    # ONE-CYCLE PATH
    with open(folder / "one_cycle.txt", "w") as out:
        print(describe(one_cycle), file=out)
        print(file=out)
        print("\n".join(one_cycle["lines"]), file=out)

    # CLOCK GATING
    registers, behind, share, gates, macro_pins, macro_gated = gating.groups()
    gating_summary = (f"clock gating: {behind} of {registers} flip-flops ({share}%) are clocked through one of "
                      f"{gates} clock gates; {macro_gated} of {macro_pins} memory clock pins are gated")
    with open(folder / "clock_gating_summary.txt", "w") as out:
        print(gating_summary, file=out)
        print("\n".join(gating_lines[1:]), file=out)

    # CLOCK TREE
    tree = []
    with open(folder / "clock_tree.txt", "w") as out:
        print("corner  pins      count  min ps  mean ps  max ps  skew ps  earliest / latest", file=out)
        for corner in CORNERS:
            for kind in ("register", "macro"):
                _, count, low, mean, high, skew, low_pin, high_pin = clocks[corner][kind]
                print(f"{corner:6}  {kind:8}  {count:>5}  {float(low):6.1f}  {float(mean):7.1f}  {float(high):6.1f}  "
                      f"{float(skew):7.1f}  {low_pin} / {high_pin}", file=out)
            _, _, low, mean, high, skew, _, _ = clocks[corner]["register"]
            _, _, _, macro_mean, _, _, _, _ = clocks[corner]["macro"]
            tree.append(f"{corner} {float(low):.1f}/{float(mean):.1f}/{float(high):.1f} ps skew {float(skew):.1f} ps "
                        f"(memories {float(macro_mean):.1f} mean)")

    # WORST PATHS
    with open(folder / "worst_paths.txt", "w") as out:
        for corner in CORNERS:
            for name in ("setup", "hold", "hold_macro"):
                figure = worst[corner, name]
                print(describe(figure), file=out)
                print(file=out)
                print("\n".join(figure["lines"]), file=out)
                print(file=out)

    # SUMMARY
    slacks = ", ".join(f"{corner} {worst[corner, 'setup']['slack']:+.1f}/{worst[corner, 'hold']['slack']:+.1f}"
                       for corner in CORNERS)
    macro_hold = ", ".join(f"{corner} {worst[corner, 'hold_macro']['slack']:+.1f}" for corner in CORNERS)
    summary = [
        f"one-cycle path (bank read register to lane register, SS): slack {one_cycle['slack']:+.1f} ps, "
        f"{one_cycle['start']} to {one_cycle['end']}",
        gating_summary,
        f"clock arrival at the registers, min/mean/max: {'; '.join(tree)}",
        f"worst setup/hold slack in ps, mode func: {slacks}; hold into a memory: {macro_hold}",
    ]
    (folder / "figures.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
