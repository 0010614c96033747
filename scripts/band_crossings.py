#!/usr/bin/env python3
import argparse
import re
import sys


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro is not None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def sections(path):
    # Yields (section, statement) for every statement ending in ';' inside COMPONENTS, PINS and NETS
    wanted = {"COMPONENTS", "PINS", "NETS"}
    section = None
    statement = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    yield "UNITS", words
                elif words[0] in wanted:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                statement = []
                continue
            statement.extend(words)
            if words[-1] == ";":
                yield section, statement
                statement = []


def read_def(path, sizes, centres):
    placed = re.compile(r"^(PLACED|FIXED|FIRM|COVER)$")
    units = 1000.0
    points = {}
    ports = {}
    nets = []
    for section, words in sections(path):
        if section == "UNITS":
            units = float(words[3])

        elif section == "COMPONENTS":
            name, master = words[1], words[2]
            for i, word in enumerate(words):
                if placed.match(word):
                    x = int(words[i + 2]) / units
                    y = int(words[i + 3]) / units
                    orient = words[i + 5]
                    if centres and master in sizes:
                        width, height = sizes[master]
                        if orient in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        x += width / 2
                        y += height / 2
                    points[name] = (x, y)
                    break

        elif section == "PINS":
            name = words[1]
            for i, word in enumerate(words):
                if placed.match(word):
                    ports[name] = (int(words[i + 2]) / units, int(words[i + 3]) / units)
                    break

        elif section == "NETS":
            name = words[1]
            use = None
            if "USE" in words:
                use = words[words.index("USE") + 1]
            if "ROUTED" in words:
                words = words[:words.index("ROUTED")]
            pins = []
            i = 2
            while i + 3 < len(words) and words[i] == "(":
                pins.append((words[i + 1], words[i + 2]))
                i += 4
            nets.append((name, use, pins))
    return points, ports, nets


def pin_boxes(points, ports, nets, skip_clocks):
    boxes = []
    for name, use, pins in nets:
        if use in ("POWER", "GROUND"):
            continue
        if skip_clocks and (use == "CLOCK" or name.startswith("clknet")):
            continue
        spots = []
        for owner, pin in pins:
            if owner == "PIN":
                spot = ports.get(pin)
            else:
                spot = points.get(owner)
            if spot is not None:
                spots.append(spot)
        if len(spots) < 2:
            continue
        xs = [spot[0] for spot in spots]
        ys = [spot[1] for spot in spots]
        boxes.append((min(xs), max(xs), min(ys), max(ys)))
    return boxes


def main():
    parser = argparse.ArgumentParser(
        description="Count the nets whose pin box crosses vertical cuts through the crossbar band.")
    parser.add_argument("def_file")
    parser.add_argument("band_bottom", type=float, help="um")
    parser.add_argument("band_top", type=float, help="um")
    parser.add_argument("--from-x", type=float, default=10.0, help="first cut, um")
    parser.add_argument("--to-x", type=float, default=150.0, help="last cut, um")
    parser.add_argument("--step", type=float, default=10.0, help="um between cuts")
    parser.add_argument("--at", type=float, action="append", default=[], help="extra cut, um (repeatable)")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF with the masters' sizes; with --centres, points are instance centres")
    parser.add_argument("--centres", action="store_true",
                        help="take each instance's centre instead of its origin")
    parser.add_argument("--with-clocks", action="store_true",
                        help="count clock nets too (USE CLOCK and clknet_*)")
    parser.add_argument("--tracks-per-um", type=float, default=64.24,
                        help="horizontal tracks per um of band height (M2, M4, M6)")
    parser.add_argument("--track-use", type=float, default=0.65)
    parser.add_argument("--halo", type=float, default=1.0,
                        help="macro halo, um; the band's height is the range less a halo at each row")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef) if args.centres else {}
    if args.centres and not sizes:
        sys.exit("--centres needs at least one --lef")
    points, ports, nets = read_def(args.def_file, sizes, args.centres)
    boxes = pin_boxes(points, ports, nets, not args.with_clocks)

    # CUTS
    cuts = []
    x = args.from_x
    while x <= args.to_x + 1e-9:
        cuts.append(round(x, 3))
        x += args.step
    cuts = sorted(set(cuts + args.at))

    bottom, top = args.band_bottom, args.band_top
    print(f"nets counted {len(boxes)} of {len(nets)}, band {bottom:.2f} to {top:.2f} um")
    print("x_um crossing inside")
    busiest = None
    for cut in cuts:
        crossing = 0
        inside = 0
        for x0, x1, y0, y1 in boxes:
            if not x0 < cut < x1:
                continue
            if y1 > bottom and y0 < top:
                crossing += 1
            if y0 >= bottom - 3.0 and y1 <= top + 3.0:
                inside += 1
        print(f"{cut:g} {crossing} {inside}")
        if busiest is None or crossing > busiest[1]:
            busiest = (cut, crossing)

    # BUSIEST CUT
    cut, crossing = busiest
    needed = crossing / (args.track_use * args.tracks_per_um)
    height = top - bottom - 2 * args.halo
    use = crossing / (height * args.tracks_per_um)
    print(f"busiest x = {cut:g} um: {crossing} nets, {needed:.2f} um of band at {100 * args.track_use:.0f}% "
          f"track use, {100 * use:.1f}% of the {height:.2f} um band")


if __name__ == "__main__":
    main()
