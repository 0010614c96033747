#!/usr/bin/env python3
"""Picture of the floorplan: macros, crossbar band, channels, pin stretches and the keep-out."""

import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

PICTURE_HEIGHT = 1000
SMALL_WIDTH = 400
# A stretch of pins ends where the gap to the next pin is this many times the usual pitch.
STRETCH_GAP = 8.0
# The band and channels derived from the macros may differ from the floorplan's unsnapped figures by this much.
SNAP_TOLERANCE = 0.5

COLORS = {
    "die": ("#000000", "#000000", 1),
    "core": ("#808080", "#808080", 1),
    "band": ("#f5d142", "#b08d00", 0),
    "channel": ("#f2a65a", "#b05a00", 0),
    "bank": ("#8fb8e8", "#1f4e8c", 0),
    "desc": ("#9ed49b", "#2e7d32", 0),
    "keepout": ("#e05050", "#a00000", 5),
    "pins": ("#a040c0", "#a040c0", 0),
    "text": ("#000000", "#000000", 0),
}


class GeometryError(Exception):
    pass


def read_geometry(path):
    geometry = {"macros": [], "blockages": [], "pins": [], "obstructions": defaultdict(list)}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] in ("die", "core"):
                    geometry[words[0]] = db.DBox(*map(float, words[1:5]))
                elif words[0] in ("halo", "keepout_size"):
                    geometry[words[0]] = float(words[1])
                elif words[0] == "routing_layers":
                    geometry["routing_layers"] = words[1:]
                elif words[0] == "macro":
                    name = words[1].replace("\\", "")
                    geometry["macros"].append((name, words[2], db.DBox(*map(float, words[4:8]))))
                elif words[0] == "blockage":
                    geometry["blockages"].append(db.DBox(*map(float, words[1:5])))
                elif words[0] == "pin":
                    geometry["pins"].append((words[1], words[2], db.DBox(*map(float, words[3:7]))))
                elif words[0] == "obstruction":
                    geometry["obstructions"][words[1]].append(db.DBox(*map(float, words[2:6])))
                else:
                    raise ValueError(words[0])
            except (ValueError, TypeError, IndexError):
                raise GeometryError(f"{path}:{number}: unreadable line: {line.strip()}")
    for key in ("die", "core", "halo", "keepout_size", "routing_layers"):
        if key not in geometry:
            raise GeometryError(f"{path}: no {key} line")
    return geometry


def read_summary(path):
    summary = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                summary[words[0]] = float(words[1])
    for key in ("band", "channel"):
        if key not in summary:
            raise GeometryError(f"{path}: no {key} line")
    return summary


def regions(geometry, summary):
    banks = {}
    descs = {}
    for name, master, box in geometry["macros"]:
        bank = re.search(r"gen_bank\[(\d+)\]", name)
        desc = re.search(r"gen_sram\[(\d+)\]", name)
        if bank:
            banks[int(bank.group(1))] = box
        elif desc:
            descs[int(desc.group(1))] = box
    if sorted(banks) != list(range(16)) or sorted(descs) != [0, 1]:
        raise GeometryError(f"expected banks 0 to 15 and descriptor memories 0 and 1, found banks {sorted(banks)} "
                            f"and descriptors {sorted(descs)}")

    # Banks 0 to 7 form the north row and 8 to 15 the south row; the band lies between them.
    north = [banks[bank] for bank in range(8)]
    south = [banks[bank] for bank in range(8, 16)]
    halo = geometry["halo"]
    # A bank under the keep-out may stand lower than the rest of the north row, which narrows the band there.
    band_bottom = max(box.top for box in south) + halo
    band_top = max(box.bottom for box in north) - halo
    notch_top = min(box.bottom for box in north) - halo
    if notch_top <= band_bottom:
        raise GeometryError("the bank rows overlap, no band between them")
    left = min(box.left for box in north + south)
    right = max(box.right for box in north + south)
    band = db.DBox(left, band_bottom, right, band_top)
    if abs(band.height() - summary["band"]) > SNAP_TOLERANCE:
        raise GeometryError(f"band {band.height():.2f} um between the rows, {summary['band']:.2f} um in the floorplan")
    notch_height = notch_top - band_bottom
    if abs(notch_height - summary.get("band_notch", band.height())) > SNAP_TOLERANCE:
        raise GeometryError(f"band {notch_height:.2f} um under the lowest north bank, "
                            f"{summary.get('band_notch', band.height()):.2f} um in the floorplan")
    lowered = [box for box in north if box.bottom - halo < band_top - SNAP_TOLERANCE]
    band_parts = [db.DBox(left, band_bottom, right, notch_top)]
    if lowered:
        notch_left = min(box.left for box in lowered)
        notch_right = max(box.right for box in lowered)
        band_parts += [db.DBox(left, notch_top, notch_left, band_top), db.DBox(notch_right, notch_top, right, band_top)]
    band_parts = [part for part in band_parts if part.width() > 0 and part.height() > 0]

    # A channel separates the two banks of a pair, in each row.
    channels = []
    for row in (0, 8):
        for pair in range(4):
            west = banks[row + 2 * pair]
            east = banks[row + 2 * pair + 1]
            channel = db.DBox(west.right, min(west.bottom, east.bottom), east.left, max(west.top, east.top))
            if abs(channel.width() - summary["channel"]) > SNAP_TOLERANCE:
                raise GeometryError(f"channel of banks {row + 2 * pair} and {row + 2 * pair + 1} is "
                                    f"{channel.width():.2f} um, {summary['channel']:.2f} um in the floorplan")
            channels.append(channel)

    die = geometry["die"]
    corner = [box for box in geometry["blockages"]
              if abs(box.right - die.right) < 0.01 and abs(box.top - die.top) < 0.01]
    if not corner:
        raise GeometryError("no placement blockage at the northeast corner")
    size = geometry["keepout_size"]
    if abs(corner[0].width() - size) > 0.01 or abs(corner[0].height() - size) > 0.01:
        raise GeometryError(f"the northeast blockage is {corner[0].width():.2f} x {corner[0].height():.2f} um, "
                            f"the settings give {size:.2f} um")
    # Layers above the topmost blocked one (the pad layer) are left out.
    layers = geometry["routing_layers"]
    blocked = [layer for layer in layers
               if any(box.contains(corner[0].center()) for box in geometry["obstructions"][layer])]
    if not blocked:
        raise GeometryError("no routing layer is blocked at the northeast corner")
    open_layers = [layer for layer in layers[:layers.index(blocked[-1])] if layer not in blocked]
    return banks, descs, band, band_parts, channels, corner[0], open_layers


def stretches(geometry):
    """Runs of pins along each edge, with their count and layers."""
    die = geometry["die"]
    edges = defaultdict(list)
    for name, layer, box in geometry["pins"]:
        center = box.center()
        distance = {"west": center.x - die.left, "east": die.right - center.x,
                    "south": center.y - die.bottom, "north": die.top - center.y}
        edge = min(distance, key=distance.get)
        if distance[edge] > 1.0:
            raise GeometryError(f"pin {name} lies {distance[edge]:.2f} um inside the die")
        edges[edge].append((center.y if edge in ("west", "east") else center.x, layer))
    runs = []
    for edge, pins in edges.items():
        pins.sort()
        gaps = sorted(b[0] - a[0] for a, b in zip(pins, pins[1:]))
        pitch = gaps[len(gaps) // 2] if gaps else 1.0
        run = [pins[0]]
        for pin in pins[1:]:
            if pin[0] - run[-1][0] > STRETCH_GAP * max(pitch, 0.05):
                runs.append((edge, run))
                run = []
            run.append(pin)
        runs.append((edge, run))
    return [(edge, run[0][0], run[-1][0], len(run), sorted({layer for _, layer in run})) for edge, run in runs]


def text(shapes, string, x, y, size, rotate=False, dbu=0.001):
    """Text centred on x, y, rotated to read upwards where asked."""
    glyphs = db.TextGenerator.default_generator().text(string, dbu, size)
    box = glyphs.bbox()
    glyphs.move(-box.center().x, -box.center().y)
    if rotate:
        glyphs.transform(db.Trans(db.Trans.R90))
    glyphs.move(round(x / dbu), round(y / dbu))
    shapes.insert(glyphs)


def draw(geometry, summary, pictures):
    banks, descs, band, band_parts, channels, keepout, open_layers = regions(geometry, summary)
    runs = stretches(geometry)
    die = geometry["die"]

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(COLORS)}
    shapes = {name: top.shapes(layer) for name, layer in layers.items()}
    label = shapes["text"]

    shapes["die"].insert(die)
    shapes["core"].insert(geometry["core"])
    for part in band_parts:
        shapes["band"].insert(part)
    text(label, f"CROSSBAR BAND {band.height():.1f} UM", band.center().x, band.center().y, 4.0)
    for channel in channels:
        shapes["channel"].insert(channel)
        text(label, f"CHANNEL {channel.width():.1f} UM", channel.center().x, channel.center().y, 2.4, rotate=True)
    for bank, box in banks.items():
        shapes["bank"].insert(box)
        text(label, f"BANK {bank}", box.center().x, box.center().y, 3.0, rotate=True)
    for index, box in descs.items():
        shapes["desc"].insert(box)
        text(label, f"DESCRIPTOR {index}", box.center().x, box.center().y, 3.0, rotate=True)

    shapes["keepout"].insert(keepout)
    for line, words in enumerate(("KEEP-OUT", f"{keepout.width():.0f} X {keepout.height():.0f} UM",
                                  f"{'/'.join(open_layers) or 'NO LAYER'} ONLY")):
        text(label, words, keepout.center().x, keepout.center().y + 3.5 - 3.5 * line, 2.2)

    # Pin stretches as bars just outside the die, labelled with their count and layers
    bar = 2.0
    for edge, low, high, count, pin_layers in runs:
        words = f"{count} PINS {'/'.join(pin_layers)}"
        if edge == "west":
            shapes["pins"].insert(db.DBox(die.left - 1.0 - bar, low, die.left - 1.0, high))
            text(label, words, die.left - 6.0, (low + high) / 2, 2.6, rotate=True)
        elif edge == "east":
            shapes["pins"].insert(db.DBox(die.right + 1.0, low, die.right + 1.0 + bar, high))
            text(label, words, die.right + 6.0, (low + high) / 2, 2.6, rotate=True)
        elif edge == "south":
            shapes["pins"].insert(db.DBox(low, die.bottom - 1.0 - bar, high, die.bottom - 1.0))
            text(label, words, (low + high) / 2, die.bottom - 6.0, 2.6)
        else:
            shapes["pins"].insert(db.DBox(low, die.top + 1.0, high, die.top + 1.0 + bar))
            text(label, words, (low + high) / 2, die.top + 6.0, 2.6)
    text(label, f"CSE FLOORPLAN, DIE {die.width():.1f} X {die.height():.1f} UM", die.center().x, die.top + 12.0, 4.0)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for name, (fill, frame, dither) in COLORS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = dither
        properties.width = 2 if name in ("die", "keepout") else 1
        view.insert_layer(view.end_layers(), properties)

    frame = db.DBox(die.left - 12.0, die.bottom - 12.0, die.right + 12.0, die.top + 18.0)
    height = PICTURE_HEIGHT
    width = round(height * frame.width() / frame.height())
    big, small = pictures
    view.save_image_with_options(big, width, height, 0, 3, 0, frame, False)
    view.save_image_with_options(small, SMALL_WIDTH, round(SMALL_WIDTH * frame.height() / frame.width()), 0, 3, 0,
                                 frame, False)
    print(f"floorplan picture: {len(banks)} banks, {len(descs)} descriptor memories, band {band.height():.2f} um, "
          f"channels {min(c.width() for c in channels):.2f} um, {len(runs)} pin stretches, keep-out "
          f"{keepout.width():.1f} x {keepout.height():.1f} um, {width} x {height} pixels")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("geometry", help="dump of the floorplan database")
    parser.add_argument("summary", help="floorplan.txt of the floorplan stage")
    parser.add_argument("picture")
    parser.add_argument("small")
    arguments = parser.parse_args()
    try:
        draw(read_geometry(arguments.geometry), read_summary(arguments.summary), (arguments.picture, arguments.small))
    except (OSError, GeometryError) as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
