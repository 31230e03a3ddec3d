#!/usr/bin/env python3
# ============================================================================
# spare_picture.py
# Picture of the spare clusters over the floorplan
# ============================================================================
"""Draw the die, the macros and every spare cell of a spare map, the cells
that an ECO uses in their own colour, as a PNG.

Usage: spare_picture.py --def FINAL.def --map MAP.csv --lef MACRO.lef... --out PICTURE.png
"""

import argparse
import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    sizes = macro_sizes(args.lef)
    macros = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((int(x) / units, int(y) / units, width, height))
    if not macros:
        print(f"spare_picture: no macro of the LEFs in {args.def_path}")
        return 1

    spares = []
    with open(args.map) as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            spares.append((float(row["x_um"]), float(row["y_um"]), row["used"] == "yes"))
    if not spares:
        print(f"spare_picture: no spare in {args.map}")
        return 1

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "macro", "spare", "used"])}

    def box(layer, x, y, width, height):
        top.shapes(layers[layer]).insert(db.DBox(x, y, x + width, y + height))

    box("die", die[0], die[1], die[2] - die[0], die[3] - die[1])
    for x, y, width, height in macros:
        box("macro", x, y, width, height)
    # Cells are drawn 1.2 um square, so that a cluster shows at this size
    for x, y, used in spares:
        box("used" if used else "spare", x - 0.3, y - 0.3, 1.2, 1.2)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "spares"
    colours = {"die": (0x808080, 0), "macro": (0x4060a0, 2), "spare": (0x20a040, 0), "used": (0xd02020, 0)}
    for name, layer in layers.items():
        info = layout.get_info(layer)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        properties.fill_color, pattern = colours[name]
        properties.frame_color = colours[name][0]
        properties.dither_pattern = pattern if name != "die" else 1
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    view.max_hier()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    used = sum(1 for spare in spares if spare[2])
    print(f"spare_picture: {len(spares)} spares, {used} used, {len(macros)} macros, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
