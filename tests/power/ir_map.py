#!/usr/bin/env python3
"""Map of the static drop of one level's rails, as a PNG with a colour scale."""
import math
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

NETS = {"VDD": 0.7, "VSS": 0.0}
# dark blue through green and yellow to red
COLOURS = [0x1a2a80, 0x1f4fb0, 0x2a7fd0, 0x2fb0c0, 0x3cbf7a, 0x8acb3a, 0xd8d030, 0xf0a028, 0xe8602a, 0xc81e1e]
FRAME_LAYER = 100
TEXT_LAYER = 101
MACRO_LAYER = 102


def read_drops(path, supply, skipped):
    """Pin places (um) and drops (V) from a voltage file of the drop analysis,
    without the pins of the skipped instances."""
    points = []
    try:
        with open(path) as file:
            header = file.readline().strip().split(",")
            if header[-3:] != ["X location", "Y location", "Voltage"]:
                sys.exit(f"ir-map: {path}: header not understood")
            for line in file:
                fields = line.rsplit(",", 3)
                if fields[0].split(",", 1)[0] in skipped:
                    continue
                try:
                    points.append((float(fields[1]), float(fields[2]), abs(float(fields[3]) - supply)))
                except (ValueError, IndexError):
                    sys.exit(f"ir-map: {path}: line not understood: {line.strip()}")
    except OSError as error:
        sys.exit(f"ir-map: cannot read {path}: {error.strerror}")
    if not points:
        sys.exit(f"ir-map: {path} lists no pins")
    return points


def read_outlines(path):
    """Outlines (um) of the die and of the level's macros, which the map leaves grey."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        sys.exit(f"ir-map: cannot read {path}: {error.strerror}")
    die = None
    macros = {}
    for line in lines:
        words = line.split()
        try:
            box = tuple(float(word) for word in words[2:])
        except ValueError:
            box = ()
        if len(words) != 6 or len(box) != 4 or words[0] not in ("die", "macro"):
            sys.exit(f"ir-map: {path}: line not understood: {line}")
        if words[0] == "die":
            die = box
        else:
            macros[words[1].replace("\\", "")] = box
    if die is None:
        sys.exit(f"ir-map: {path} gives no die")
    return die, macros


def nice_ceiling(value):
    """The next of 1, 2 or 5 times a power of ten at or above value."""
    power = 10.0 ** math.floor(math.log10(value))
    for step in (1.0, 2.0, 5.0, 10.0):
        if value <= step * power:
            return step * power
    return 10.0 * power


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: ir_map.py LEVEL_DIR BIN_UM PIXELS_WIDE TITLE OUTPUT.png")
    folder, bin_um, pixels_wide, title, output = Path(sys.argv[1]), float(sys.argv[2]), int(sys.argv[3]), *sys.argv[4:]
    die, macros = read_outlines(folder / "outlines.txt")
    drops = {net: read_drops(folder / f"{net}.voltage.csv", supply, macros) for net, supply in NETS.items()}

    # Worst drop of the pins in each bin, on a scale common to both rails
    width = die[2] - die[0]
    height = die[3] - die[1]
    worst = max(drop for points in drops.values() for _, _, drop in points)
    full_scale = nice_ceiling(max(worst * 1e3, 0.01))

    # A level wider than high has its rails one above the other, else side by side.
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("drop_map")
    colour_layers = [layout.layer(index, 0) for index in range(len(COLOURS))]
    frame_layer = layout.layer(FRAME_LAYER, 0)
    macro_layer = layout.layer(MACRO_LAYER, 0)
    text_layer = layout.layer(TEXT_LAYER, 0)
    label_height = 0.08 * max(width, height)
    stacked = width > height
    for panel, (net, points) in enumerate(drops.items()):
        if stacked:
            left, bottom = 0.0, (len(drops) - 1 - panel) * (height + 1.5 * label_height)
        else:
            left, bottom = panel * (width + 0.15 * width), 0.0
        for x0, y0, x1, y1 in macros.values():
            cell.shapes(macro_layer).insert(db.DBox(left + x0 - die[0], bottom + y0 - die[1],
                                                    left + x1 - die[0], bottom + y1 - die[1]))
        bins = {}
        for x, y, drop in points:
            key = (int((x - die[0]) // bin_um), int((y - die[1]) // bin_um))
            bins[key] = max(bins.get(key, 0.0), drop)
        for (ix, iy), drop in bins.items():
            level = min(int(drop * 1e3 / full_scale * len(COLOURS)), len(COLOURS) - 1)
            cell.shapes(colour_layers[level]).insert(
                db.DBox(left + ix * bin_um, bottom + iy * bin_um, left + (ix + 1) * bin_um, bottom + (iy + 1) * bin_um))
        cell.shapes(frame_layer).insert(db.DPath([db.DPoint(left, bottom), db.DPoint(left + width, bottom),
                                                  db.DPoint(left + width, bottom + height),
                                                  db.DPoint(left, bottom + height), db.DPoint(left, bottom)], 0.0))
        worst_net = max(drop for _, _, drop in points)
        cell.shapes(text_layer).insert(db.DText(f"{net}, worst {worst_net * 1e3:.2f}",
                                                db.DTrans(db.DVector(left, bottom + height + 0.3 * label_height))))
    right = cell.dbbox_per_layer(frame_layer).right
    top = cell.dbbox_per_layer(frame_layer).top

    # Colour scale to the right, in mV
    scale_left = right + 0.5 * label_height
    step = top / len(COLOURS)
    for level in range(len(COLOURS)):
        cell.shapes(colour_layers[level]).insert(
            db.DBox(scale_left, level * step, scale_left + 0.5 * label_height, (level + 1) * step))
    for level in range(0, len(COLOURS) + 1, 2):
        label = f"{full_scale * level / len(COLOURS):g}"
        cell.shapes(text_layer).insert(db.DText(label, db.DTrans(db.DVector(scale_left + 0.7 * label_height,
                                                                            level * step))))
    cell.shapes(text_layer).insert(db.DText(title, db.DTrans(db.DVector(0, top + 1.3 * label_height))))
    total_width = scale_left + 2.5 * label_height
    total_height = top + 2.2 * label_height

    view = lay.LayoutView()
    for key, value in {"background-color": "#ffffff", "text-color": "#000000", "grid-visible": "false",
                       "grid-show-ruler": "false", "text-lazy-rendering": "false", "text-font": "0"}.items():
        view.set_config(key, value)
    index = view.show_layout(layout, False)
    view.max_hier()
    for layer, colour in [(level, COLOURS[level]) for level in range(len(COLOURS))] + [
            (MACRO_LAYER, 0xc8c8c8), (FRAME_LAYER, 0x404040), (TEXT_LAYER, 0x000000)]:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if layer in (FRAME_LAYER, TEXT_LAYER) else 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    margin = 0.3 * label_height
    view.zoom_box(db.DBox(-margin, -margin, total_width, total_height))
    pixels_high = int(pixels_wide * (total_height + margin) / (total_width + margin))
    view.save_image(output, pixels_wide, pixels_high)
    print(f"{output}: {pixels_wide} x {pixels_high} px, full scale {full_scale:g} mV, worst {worst * 1e3:.3f} mV")


if __name__ == "__main__":
    main()
