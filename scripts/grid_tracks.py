#!/usr/bin/env python3
"""Share of each routing layer's track length in the crossbar band that the supply grid takes."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


class GridError(Exception):
    pass


def tech_rules(path):
    """Preferred direction, minimum width and spacing of each routing layer."""
    text = Path(path).read_text()
    rules = {}
    for name, body in re.findall(r"^LAYER (M\d)\s*\n(.*?)^END \1", text, re.S | re.M):
        if "TYPE ROUTING" not in body:
            continue
        direction = re.search(r"DIRECTION (\w+)", body).group(1)
        width = float(re.search(r"^\s*WIDTH ([\d.]+)", body, re.M).group(1))
        spacing = re.search(r"^\s*SPACING ([\d.]+)", body, re.M)
        if not spacing:
            table = re.search(r"SPACINGTABLE.*?WIDTH [\d.]+ ([\d.]+)", body, re.S)
            spacing = table
        if not spacing:
            raise GridError(f"{path}: no spacing for {name}")
        rules[name] = (direction, width, float(spacing.group(1)))
    missing = [layer for layer in LAYERS if layer not in rules]
    if missing:
        raise GridError(f"{path}: no routing layer {', '.join(missing)}")
    return rules


def via_shapes(text, units):
    """Metal rectangles of each via of the DEF, relative to its origin."""
    shapes = defaultdict(list)
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if not section:
        return shapes
    for name, body in re.findall(r"- (\S+)(.*?);", section.group(1), re.S):
        for layer, x0, y0, x1, y1 in re.findall(r"RECT (M\d) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            shapes[name].append((layer, int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units))
        rule = re.search(r"CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) \S+ (\S+)\s+\+ CUTSPACING (\d+) (\d+)\s+"
                         r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)\s+\+ ROWCOL (\d+) (\d+)", body)
        if rule:
            cut_x, cut_y, bottom, top, space_x, space_y, bx, by, tx, ty, rows, columns = rule.groups()
            cut_x, cut_y, space_x, space_y = (int(v) / units for v in (cut_x, cut_y, space_x, space_y))
            rows, columns = int(rows), int(columns)
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            for layer, ex, ey in ((bottom, bx, by), (top, tx, ty)):
                ex, ey = int(ex) / units, int(ey) / units
                shapes[name].append((layer, -half_x - ex, -half_y - ey, half_x + ex, half_y + ey))
        if not shapes[name]:
            raise GridError(f"via {name}: no shapes read")
    return shapes


def supply_shapes(text, units, vias):
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise GridError("no SPECIALNETS")
    shapes = []
    point = r"\( (\S+) (\S+)(?: \S+)? \)"
    for statement in re.split(r"\n\s*(?:\+ ROUTED|NEW) ", section.group(1)):
        wire = re.match(r"(M\d) (\d+)(?: \+ SHAPE \S+)? " + point + r" (?:" + point + r"|(\S+))", statement)
        if not wire:
            continue
        layer, width, x0, y0, x1, y1, via = wire.groups()
        x0, y0 = int(x0) / units, int(y0) / units
        if via:
            if via not in vias:
                raise GridError(f"via {via} is not defined")
            for via_layer, a, b, c, d in vias[via]:
                shapes.append((via_layer, x0 + a, y0 + b, x0 + c, y0 + d))
            continue
        x1 = x0 if x1 == "*" else int(x1) / units
        y1 = y0 if y1 == "*" else int(y1) / units
        half = int(width) / units / 2
        shapes.append((layer, min(x0, x1) - (half if y0 == y1 else half), min(y0, y1) - half,
                       max(x0, x1) + half, max(y0, y1) + half))
    return shapes


def tracks(text, units, rules):
    lines = {}
    for axis, start, count, step, layer in re.findall(r"TRACKS ([XY]) (\d+) DO (\d+) STEP (\d+) LAYER (M\d) ;", text):
        if layer not in LAYERS:
            continue
        vertical = rules[layer][0] == "VERTICAL"
        if (axis == "X") != vertical:
            continue
        lines.setdefault(layer, set()).update((int(start) + i * int(step)) / units for i in range(int(count)))
    missing = [layer for layer in LAYERS if layer not in lines]
    if missing:
        raise GridError(f"no tracks in the preferred direction for {', '.join(missing)}")
    return {layer: sorted(values) for layer, values in lines.items()}


def band_box(text, units, master, die):
    """Between the staging rows: the south row's top and the north row's usual bottom, across the rows."""
    sizes = {"fakeregfile_64x64": (8.36, 28.0)}
    placed = [(int(x) / units, int(y) / units) for x, y in
              re.findall(r"- \S+ " + re.escape(master) + r" \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)]
    if not placed:
        raise GridError(f"no {master} placed")
    height = sizes[master][1]
    middle = die[3] / 2
    south_top = max(y + height for _, y in placed if y < middle)
    north_bottom = Counter(y for _, y in placed if y > middle).most_common(1)[0][0]
    rows = [(int(x) / units, int(count) * int(step) / units) for x, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) -?\d+ \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if not rows:
        raise GridError("no ROW statements")
    return (min(x for x, _ in rows), south_top, max(x + length for x, length in rows), north_bottom)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("tech_lef")
    parser.add_argument("--master", default="fakeregfile_64x64", help="the staging memory")
    args = parser.parse_args()
    try:
        text = Path(args.def_file).read_text()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
        rules = tech_rules(args.tech_lef)
        shapes = supply_shapes(text, units, via_shapes(text, units))
        band = band_box(text, units, args.master, die)
        lines = tracks(text, units, rules)
    except (GridError, OSError, AttributeError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        sys.exit(1)

    print(f"band: x {band[0]:.2f} to {band[2]:.2f} um, y {band[1]:.2f} to {band[3]:.2f} um")
    for layer in LAYERS:
        direction, width, spacing = rules[layer]
        vertical = direction == "VERTICAL"
        reach = spacing + width / 2
        low, high = (band[1], band[3]) if vertical else (band[0], band[2])
        across = [t for t in lines[layer] if (band[0] <= t <= band[2] if vertical else band[1] <= t <= band[3])]
        blocked = defaultdict(list)
        for shape_layer, x0, y0, x1, y1 in shapes:
            if shape_layer != layer:
                continue
            lo, hi = (x0, x1) if vertical else (y0, y1)
            start, end = (max(y0, low), min(y1, high)) if vertical else (max(x0, low), min(x1, high))
            if end <= start:
                continue
            for t in across:
                if lo - reach < t < hi + reach:
                    blocked[t].append((start, end))
        taken = 0.0
        for intervals in blocked.values():
            intervals.sort()
            current_start, current_end = intervals[0]
            for start, end in intervals[1:]:
                if start > current_end:
                    taken += current_end - current_start
                    current_start, current_end = start, end
                else:
                    current_end = max(current_end, end)
            taken += current_end - current_start
        total = len(across) * (high - low)
        whole = sum(1 for intervals in blocked.values()
                    if sum(e - s for s, e in intervals) >= 0.999 * (high - low))
        print(f"{layer} {direction.lower():10s} {len(across):5d} tracks, {taken / total * 100:5.1f}% of their length "
              f"in the band taken by the supply grid, {whole} tracks taken end to end")


if __name__ == "__main__":
    main()
