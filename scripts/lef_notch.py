#!/usr/bin/env python3
import argparse
import re
import sys


def fmt(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def subtract(rect, hole):
    """Parts of rect outside hole, as up to four rectangles."""
    x0, y0, x1, y1 = rect
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [rect]
    parts = []
    if y0 < hy0:
        parts.append((x0, y0, x1, hy0))
    if hy1 < y1:
        parts.append((x0, hy1, x1, y1))
    band = (max(y0, hy0), min(y1, hy1))
    if x0 < hx0:
        parts.append((x0, band[0], hx0, band[1]))
    if hx1 < x1:
        parts.append((hx1, band[0], x1, band[1]))
    return parts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    parser.add_argument("--size", type=float, required=True, help="side of the square keep-out, um")
    parser.add_argument("--layers", required=True, help="metal layers that the keep-out blocks")
    args = parser.parse_args()
    blocked = set(args.layers.split())

    text = open(args.lef_in).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    obs = re.search(r"^(\s*)OBS\s*\n(.*?)^\s*END\s*\n", text, re.M | re.S)
    if not size or not obs:
        sys.exit(f"lef notch: {args.lef_in} has no SIZE or no OBS")
    width, height = float(size[1]), float(size[2])
    hole = (width - args.size, height - args.size, width, height)

    # Metal layers left out of the list may cross the keep-out; every other layer is cut.
    shapes = {}
    order = []
    layer = None
    for line in obs[2].splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            if layer not in shapes:
                shapes[layer] = []
                order.append(layer)
        elif words[0] == "RECT" and layer:
            shapes[layer].append(tuple(float(word) for word in words[1:5]))
        else:
            sys.exit(f"lef notch: cannot read obstruction line '{line.strip()}'")
    if "OVERLAP" in shapes:
        sys.exit(f"lef notch: {args.lef_in} has an outline already")

    indent = obs[1]
    lines = [f"{indent}OBS"]
    outline = subtract((0.0, 0.0, width, height), hole)
    for name in ["OVERLAP"] + order:
        if name == "OVERLAP":
            rects = outline
        elif name in blocked or not re.fullmatch(r"M\d+", name):
            rects = [part for rect in shapes[name] for part in subtract(rect, hole)]
        else:
            rects = shapes[name]
        lines.append(f"{indent}  LAYER {name} ;")
        lines += [f"{indent}   RECT  {' '.join(fmt(value) for value in rect)} ;" for rect in rects]
    lines.append(f"{indent}END")
    open(args.lef_out, "w").write(text[:obs.start()] + "\n".join(lines) + "\n" + text[obs.end():])
    crossing = [name for name in order if re.fullmatch(r"M\d+", name) and name not in blocked]
    print(f"lef notch: {fmt(args.size)} um keep-out at ({fmt(hole[0])}, {fmt(hole[1])}), "
          f"cut on {len(order) - len(crossing)} layers, crossed on {' '.join(crossing) or 'none'}")


if __name__ == "__main__":
    main()
