#!/usr/bin/env python3
"""GDS of a routed DEF"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb


def load_options(technology: Path, lefs: list[Path]) -> kdb.LoadLayoutOptions:
    tech = kdb.Technology()
    tech.load(str(technology))
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(path.resolve()) for path in lefs]
    config.paths_relative_to_cwd = True
    # Cells stay empty placeholders here and take their layout from the cell GDS files read next
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    return options


def copy_pins(layout: kdb.Layout, top: kdb.Cell, pin_datatype: int, drawn_datatype: int) -> int:
    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != pin_datatype:
            continue
        drawn = layout.layer(info.layer, drawn_datatype)
        shapes = top.shapes(index)
        for shape in shapes.each(kdb.Shapes.SBoxes | kdb.Shapes.SPolygons | kdb.Shapes.SPaths):
            top.shapes(drawn).insert(shape)
            copied += 1
    return copied


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", type=Path, nargs="+", required=True, help="layouts of the kit's cells")
    parser.add_argument("--technology", type=Path, required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--pin-datatype", type=int, required=True)
    parser.add_argument("--drawn-datatype", type=int, required=True)
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.technology, *args.lef, *args.gds]:
        if not path.is_file():
            print(f"merge_gds: {path} is missing")
            return 1

    # Read the DEF with every cell as a placeholder
    layout = kdb.Layout()
    print(f"merge_gds: reading {args.def_file}")
    layout.read(str(args.def_file), load_options(args.technology, args.lef))
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"merge_gds: the DEF gave {len(tops)} top cells, not one")
        return 1
    top = tops[0]

    # Fill the placeholders from the cell layouts
    for path in args.gds:
        print(f"merge_gds: reading {path}")
        layout.read(str(path))

    # Fail on a cell that is still empty, unless it may be
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for cell in layout.each_cell():
        if not cell.is_ghost_cell():
            continue
        if allowed and allowed.fullmatch(cell.name):
            cell.ghost_cell = False
            empty.append(cell.name)
            continue
        print(f"merge_gds: {cell.name} has no layout")
        return 1
    if empty:
        print(f"merge_gds: cells without a layout, as allowed: {', '.join(sorted(empty))}")

    # Copy the block pins onto the drawn metal
    # The DEF reader draws a port only on its pin datatype, so the metal that a parent's wire lands on is added.
    copied = copy_pins(layout, top, args.pin_datatype, args.drawn_datatype)
    print(f"merge_gds: copied {copied} pin shapes from datatype {args.pin_datatype} to {args.drawn_datatype}")

    # Drop cells that the top does not use and write the result
    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in used:
            layout.delete_cell(cell.cell_index())
    args.output.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(args.output))
    print(f"merge_gds: wrote {args.output}, top cell {top.name}, {len(used)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
