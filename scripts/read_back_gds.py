#!/usr/bin/env python3
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: read_back_gds.py GDS TOP PORTS FLOORPLAN_SUMMARY")
    gds, top_name, ports_file, summary_file = sys.argv[1:]
    ports = [line.split()[0] for line in open(ports_file) if line.strip()]
    summary = dict(line.split() for line in open(summary_file) if line.strip())
    faults = []

    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        print(f"FAIL gds: {gds} cannot be read: {error}")
        print("READ-BACK gds FAILED: 1 faults")
        sys.exit(1)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        faults.append(f"top cells {tops}, not {top_name} alone")
    top = layout.cell(top_name)
    if top is not None:
        box = top.dbbox()
        width, height = float(summary["die_width"]), float(summary["die_height"])
        if max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)) > layout.dbu:
            faults.append(f"{top_name} spans ({box.left}, {box.bottom}) to ({box.right}, {box.top}) um, "
                          f"the die is {width:.3f} x {height:.3f} um")
        labels = set()
        for layer in layout.layer_indexes():
            for shape in top.shapes(layer).each(db.Shapes.STexts):
                labels.add(shape.text_string)
        missing = [name for name in ports + ["VDD", "VSS"] if name not in labels]
        if missing:
            faults.append(f"{len(missing)} ports have no label, first {missing[:5]}")

    for fault in faults:
        print(f"FAIL gds: {fault}")
    if faults:
        print(f"READ-BACK gds FAILED: {len(faults)} faults")
        sys.exit(1)
    print(f"read-back gds: {top_name}, {box.width()} x {box.height()} um, {len(ports)} ports labelled")
    print("READ-BACK gds PASSED")


if __name__ == "__main__":
    main()
