#!/usr/bin/env python3
"""Drop map and drop split of a layout, from the per-layer bins that scripts/ir_map.tcl writes."""

import argparse
import csv
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

LAYERS = ["M9", "M8", "M7", "M6", "M5", "M4", "M2", "M1"]
PARTS = {
    "M8": "V8 and M8 straps",
    "M7": "V7 and M7 straps",
    "M6": "V6 and M6 straps",
    "M5": "V5 and M5 straps",
    "M4": "V4 and the memory's M4 bars",
    "M2": "V2 to V4 stack and M2 rails",
    "M1": "V1 and M1 rails",
}
SCALE = 4                       # pixels per 1 um bin
CELL_WINDOW = 3.0               # um around a cell, so that its nearest strap crossing falls inside


class MapError(Exception):
    pass


def power_table(args):
    """Each instance's power from the sign-off's table, plus the specification's power of each memory."""
    macro_mw = {}
    for path in args.limits:
        data = tomllib.loads(Path(path).read_text())
        macro_mw.update(data.get("power", {}).get("macro_mw", {}))
    if not macro_mw:
        raise MapError("no [power] macro_mw entries in " + ", ".join(args.limits))
    rows = list(csv.DictReader(open(args.instances), delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        raise MapError(f"{args.instances}: no total_w column")
    added = 0
    for row in rows:
        watts = float(row["total_w"])
        if row["cell"] in macro_mw:
            watts += macro_mw[row["cell"]] * 1e-3
            added += 1
        print(f"{{{row['instance']}}} {watts:.6e}")
    if added == 0:
        raise MapError("no memory of " + ", ".join(macro_mw) + " in the power table")
    print(f"power table: {len(rows)} instances, {added} memories with the specification's power added",
          file=sys.stderr)


def read_bins(folder, net, layer):
    path = folder / f"{net}_{layer}.csv"
    if not path.exists():
        raise MapError(f"{path} is missing")
    bins = []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or header[4] != "value (mV)":
            raise MapError(f"{path}: unexpected header {header}")
        for row in reader:
            x0, y0, x1, y1, value = map(float, row[:5])
            bins.append((x0, y0, x1, y1, value))
    return bins


def read_def(path):
    """Die size and the placed memories as (name, x0, y0, x1, y1), with the sizes from their LEFs."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not die:
        raise MapError(f"{path}: no DIEAREA")
    die = [int(value) / units for value in die.groups()]
    return text, units, die


def macro_boxes(def_text, units, lefs):
    sizes = {}
    for lef in lefs:
        lef_text = Path(lef).read_text()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE (\S+) BY (\S+) ;", lef_text, re.S):
            sizes[name] = (float(width), float(height))
    boxes = []
    pattern = r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;"
    for name, master, x, y, orient in re.findall(pattern, def_text):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        boxes.append((name.replace("\\", ""), x0, y0, x0 + width, y0 + height))
    if not boxes:
        raise MapError("no memory placed in the DEF")
    return boxes


def worst(folder, net, volts):
    path = folder / f"{net}.voltage.csv"
    if not path.exists():
        raise MapError(f"{path} is missing")
    best = None
    with open(path) as handle:
        for row in csv.DictReader(handle):
            drop = float(row["Voltage"]) if net == "VSS" else volts - float(row["Voltage"])
            if best is None or drop > best[0]:
                best = (drop, row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]))
    if best is None:
        raise MapError(f"{path} has no rows")
    return best


def split(folder, net, point, boxes):
    drop, name, x, y = point
    box = next((b for b in boxes if b[0] == name), None)
    if box:
        window = box[1:]
    else:
        window = (x - CELL_WINDOW, y - CELL_WINDOW, x + CELL_WINDOW, y + CELL_WINDOW)
    levels = {}
    # A cell's path passes M3 and M4 within the via stack, so the memories' bars nearby are not on it.
    for layer in [layer for layer in LAYERS if box or layer != "M4"]:
        values = [v for x0, y0, x1, y1, v in read_bins(folder, net, layer)
                  if x1 > window[0] and x0 < window[2] and y1 > window[1] and y0 < window[3]]
        if values:
            levels[layer] = max(values)
    rows = []
    above = 0.0
    skipped = []
    for layer in LAYERS[1:]:
        if layer not in levels:
            if box or layer != "M4":
                skipped.append(PARTS[layer])
            continue
        rows.append((", ".join(skipped + [PARTS[layer]]), levels[layer] - above))
        above = levels[layer]
        skipped = []
    return window, levels, rows


def png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(fraction):
    """Blue through green and yellow to red."""
    stops = np.array([[40, 40, 160], [40, 170, 80], [240, 220, 40], [220, 30, 30]], dtype=float)
    position = np.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    index = np.minimum(position.astype(int), len(stops) - 2)
    weight = (position - index)[..., None]
    return (stops[index] * (1 - weight) + stops[index + 1] * weight).astype(np.uint8)


def draw(folder, net, die, boxes, full_scale, path):
    width, height = int(np.ceil(die[2])), int(np.ceil(die[3]))
    drop = np.full((height, width), np.nan)
    for layer in LAYERS:
        for x0, y0, x1, y1, value in read_bins(folder, net, layer):
            column, row = int(x0), int(y0)
            if 0 <= column < width and 0 <= row < height:
                if np.isnan(drop[row, column]) or value > drop[row, column]:
                    drop[row, column] = value
    pixels = colour(np.nan_to_num(drop, nan=0.0) / full_scale)
    pixels[np.isnan(drop)] = (255, 255, 255)
    pixels = np.repeat(np.repeat(pixels, SCALE, axis=0), SCALE, axis=1)
    for _, x0, y0, x1, y1 in boxes:
        left, right = int(x0 * SCALE), min(int(x1 * SCALE), width * SCALE - 1)
        bottom, top = int(y0 * SCALE), min(int(y1 * SCALE), height * SCALE - 1)
        for row in (bottom, top):
            pixels[row, left:right + 1] = (0, 0, 0)
        for column in (left, right):
            pixels[bottom:top + 1, column] = (0, 0, 0)
    png(path, np.ascontiguousarray(pixels[::-1]))


def report(args):
    folder = Path(args.folder)
    def_text, units, die = read_def(args.def_file)
    boxes = macro_boxes(def_text, units, args.lef)
    volts = args.volts
    for net in ("VDD", "VSS"):
        point = worst(folder, net, volts)
        for name in args.at:
            box = next((b for b in boxes if b[0] == name), None)
            if not box:
                raise MapError(f"no memory {name} in the DEF")
            centre = ((box[1] + box[3]) / 2, (box[2] + box[4]) / 2)
            window, levels, rows = split(folder, net, (0.0, name, *centre), boxes)
            print(f"{net}: at {name}: " + ", ".join(f"{label} {part:.2f}" for label, part in rows)
                  + f", sum {sum(part for _, part in rows):.2f} mV")
        window, levels, rows = split(folder, net, point, boxes)
        draw(folder, net, die, boxes, args.full_scale, folder / f"drop_{net}.png")
        total = sum(part for _, part in rows)
        print(f"{net}: worst {point[0] * 1000:.2f} mV ({point[0] / volts * 100:.2f}%) at {point[1]} "
              f"({point[2]:.2f}, {point[3]:.2f})")
        print(f"{net}: layer maxima in the window {tuple(round(v, 2) for v in window)}: "
              + ", ".join(f"{layer} {levels[layer]:.2f}" for layer in LAYERS if layer in levels))
        for label, part in rows:
            print(f"{net}:   {label:50s} {part:6.2f} mV")
        print(f"{net}:   {'sum':50s} {total:6.2f} mV")
        if abs(total - point[0] * 1000) > 0.05:
            raise MapError(f"{net}: the parts add to {total:.2f} mV, not the worst point's {point[0] * 1000:.2f}")
    print(f"maps: {folder}/drop_VDD.png, {folder}/drop_VSS.png, blue 0 mV to red {args.full_scale} mV")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("power", help="the power table that scripts/ir_map.tcl reads")
    table.add_argument("instances", help="the sign-off's power per instance (instances.tsv)")
    table.add_argument("limits", nargs="+", help="configuration files with [power] macro_mw")
    table.set_defaults(run=power_table)
    maps = commands.add_parser("report", help="the maps and the split at each net's worst point")
    maps.add_argument("folder")
    maps.add_argument("def_file")
    maps.add_argument("--lef", nargs="+", required=True, help="the memories' LEFs")
    maps.add_argument("--volts", type=float, default=0.7)
    maps.add_argument("--full-scale", type=float, default=14.0, help="mV shown in red")
    maps.add_argument("--at", nargs="*", default=[], help="memories whose split is printed too")
    maps.set_defaults(run=report)
    args = parser.parse_args()
    try:
        args.run(args)
    except (MapError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
