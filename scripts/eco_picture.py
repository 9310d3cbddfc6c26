#!/usr/bin/env python3
"""Picture of an ECO's cells"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# Colours of the cell kinds, as fill and frame
KINDS = [
    ("base", 0x5a6670),
    ("fill", 0x2c3338),
    ("changed", 0xf0b030),
    ("new", 0xe0403c),
]


def fail(message):
    print(f"eco picture: {message}")
    sys.exit(1)


def read_sizes(lef_paths):
    """Width and height of every macro, in um"""
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        fail("no macro sizes in the LEF files")
    return sizes


def read_components(def_path):
    units = None
    components = {}
    with open(def_path) as layout:
        for line in layout:
            if units is None:
                found = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
                continue
            found = COMPONENT.match(line)
            if found:
                name, master, x, y, orient = found.groups()
                components[name] = (master, int(x) / units, int(y) / units, orient)
    if units is None or not components:
        fail(f"{def_path} has no units or no placed components")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="final DEF before the ECO")
    parser.add_argument("--eco", required=True, help="final DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    base = read_components(args.base)
    eco = read_components(args.eco)
    x0, y0, x1, y1 = args.area

    # Sort the ECO layout's cells in the area by kind
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {kind: layout.layer(number, 0) for number, (kind, _) in enumerate(KINDS, start=1)}
    counts = {kind: 0 for kind, _ in KINDS}
    for name, (master, x, y, orient) in eco.items():
        if master not in sizes:
            fail(f"no size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if x > x1 or y > y1 or x + width < x0 or y + height < y0:
            continue
        if FILL.match(master):
            kind = "fill"
        elif name not in base:
            kind = "new"
        elif base[name][0] != master:
            kind = "changed"
        else:
            kind = "base"
        counts[kind] += 1
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
    print("eco picture: " + ", ".join(f"{counts[kind]} {kind}" for kind, _ in KINDS) + " cells in the area")
    if not counts["new"]:
        fail("no new cell in the area")

    # Draw the area
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("eco").cell_index(), index)
    for number, (kind, colour) in enumerate(KINDS, start=1):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = 0x000000
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    view.save_image(args.output, int(600 * (x1 - x0) / (y1 - y0)), 600)
    print(f"eco picture: wrote {args.output}")


if __name__ == "__main__":
    main()
