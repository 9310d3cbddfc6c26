#!/usr/bin/env python3
"""Withdrawn memory check"""

import argparse
import gzip
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

WITHDRAWN = "fakeram_256x128"
WITHDRAWN_SHAPE = (256, 128)
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
VERILOG_KEYWORDS = {"module", "macromodule", "primitive"}


class Unreadable(Exception):
    pass


def read_text(path: Path) -> str:
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def bus_widths(pins: list[str]) -> dict[str, int]:
    widths = defaultdict(int)
    for pin in pins:
        widths[re.sub(r"\[\d+\]$", "", pin)] += 1
    return widths


def read_lef_macros(paths: list[Path]) -> dict[str, dict]:
    macros = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            macro = {"class": kind.group(1) if kind else None}
            if macro["class"] == "BLOCK":
                properties = dict(re.findall(r"^\s*PROPERTY\s+(\w+)\s+(\d+)\s*;", body, re.M))
                inputs, outputs = [], []
                for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                    direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
                    if direction and direction.group(1) == "INPUT":
                        inputs.append(pin)
                    elif direction and direction.group(1) == "OUTPUT":
                        outputs.append(pin)
                addresses = [width for bus, width in bus_widths(inputs).items() if re.search(r"addr|adr", bus, re.I)]
                data = bus_widths(outputs).values()
                macro["depth"] = int(properties["depth"]) if "depth" in properties else None
                macro["width"] = int(properties["width"]) if "width" in properties else None
                macro["address_bits"] = max(addresses) if addresses else None
                macro["data_bits"] = max(data) if data else None
            macros[name] = macro
    if not macros:
        raise Unreadable("no MACRO in the LEF files")
    return macros


def read_liberty_memories(paths: list[Path]) -> dict[str, dict]:
    memories = {}
    for path in paths:
        text = read_text(path)
        cells = list(re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text))
        if not cells:
            raise Unreadable(f"no cell in {path}")
        for index, cell in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            memory = re.search(r"\bmemory\s*\(\s*\)\s*\{([^}]*)\}", text[cell.end():end])
            if not memory:
                continue
            fields = dict(re.findall(r"(\w+)\s*:\s*(\w+)\s*;", memory.group(1)))
            memories[cell.group(1)] = {
                "address_bits": int(fields["address_width"]) if "address_width" in fields else None,
                "word_width": int(fields["word_width"]) if "word_width" in fields else None,
            }
    return memories


def memory_shapes(lef_macros: dict, liberty_memories: dict) -> dict[str, set[tuple[int, int]]]:
    shapes = {}
    names = {name for name, macro in lef_macros.items() if macro["class"] == "BLOCK"} | set(liberty_memories)
    for name in sorted(names):
        macro = lef_macros.get(name, {})
        memory = liberty_memories.get(name, {})

        # Keep every word count and width that a view gives, so that views which disagree are all tested.
        # A stated depth replaces the address widths, which only bound it.
        addresses = {macro.get("address_bits"), memory.get("address_bits")} - {None}
        words = {macro["depth"]} if macro.get("depth") else {2**bits for bits in addresses}
        widths = {macro.get("width"), macro.get("data_bits"), memory.get("word_width")} - {None}
        shapes[name] = {(count, width) for count in words for width in widths}
    return shapes


def describe(shapes: set[tuple[int, int]]) -> str:
    return " or ".join(f"{words} words x {bits} bits" for words, bits in sorted(shapes)) or "of unknown size"


def verilog_masters(path: Path) -> set[str]:
    text = COMMENTS.sub(" ", read_text(path))
    modules = set(re.findall(r"\bmodule\s+([A-Za-z_][\w$]*)", text))
    if not modules:
        raise Unreadable("no module found")
    # Every word followed by an instance name and a port list is a master
    masters = set(re.findall(r"\b([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?\\?[\w.$\[\]]+\s*\(", text, re.DOTALL))
    return masters - VERILOG_KEYWORDS - modules


def def_masters(path: Path) -> set[str]:
    text = read_text(path)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.DOTALL | re.MULTILINE)
    if not section:
        raise Unreadable("no COMPONENTS section")
    return set(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.MULTILINE))


def gds_masters(path: Path) -> set[str]:
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(path))
    if layout.cells() == 0:
        raise Unreadable("no cells")
    tops = {cell.cell_index() for cell in layout.top_cells()}
    masters = set()
    for cell in layout.each_cell():
        if cell.cell_index() in tops:
            continue
        # The DEF reader writes each via as a leaf cell VIA_<via> on two metals and their cut
        layers = [index for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
        if cell.name.startswith("VIA_") and cell.child_cells() == 0 and len(layers) <= 3:
            continue
        masters.add(cell.name)
    return masters


def masters_of(path: Path) -> set[str]:
    if not path.is_file() or path.stat().st_size == 0:
        raise Unreadable("missing or empty")
    name = path.name.removesuffix(".gz")
    if name.endswith((".v", ".sv")):
        return verilog_masters(path)
    if name.endswith(".def"):
        return def_masters(path)
    if name.endswith((".gds", ".gds2", ".gdsii")):
        return gds_masters(path)
    raise Unreadable("not a netlist, DEF or GDS")


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", type=Path, help="netlists, DEF and GDS files, given ahead of the views")
    parser.add_argument("--lef", nargs="+", type=Path, help="LEF of every cell and macro that the files use, "
                        "by default those of CELL_LEFS and MACRO_LEFS in the environment")
    parser.add_argument("--lib", nargs="+", type=Path, default=[], help="Liberty views of the macros")
    args = parser.parse_args()

    # Fall back on the LEF lists that the Makefile exports
    if not args.lef:
        args.lef = [Path(name) for name in (os.environ.get("CELL_LEFS", "") + " " + os.environ.get("MACRO_LEFS", "")).split()]
    if not args.lef:
        print("FAIL no LEF given, and neither CELL_LEFS nor MACRO_LEFS is set")
        return 1

    # Sizes of the memories from their views
    print(f"check_withdrawn: reading {len(args.lef)} LEF and {len(args.lib)} Liberty files")
    try:
        lef_macros = read_lef_macros(args.lef)
        shapes = memory_shapes(lef_macros, read_liberty_memories(args.lib))
    except Exception as error:
        print(f"FAIL cannot read the views ({type(error).__name__}: {error})")
        return 1
    for name, shape in shapes.items():
        print(f"check_withdrawn: {name} is {describe(shape)}")

    failed = 0
    for path in args.files:
        try:
            masters = masters_of(path)
        except Unreadable as error:
            print(f"FAIL {path}: cannot read ({error})")
            failed += 1
            continue
        except Exception as error:
            print(f"FAIL {path}: cannot read ({type(error).__name__}: {error})")
            failed += 1
            continue

        # Test each master by name, then each memory by size
        problems = []
        if WITHDRAWN in masters:
            problems.append(f"contains {WITHDRAWN}")
        unknown = sorted(masters - set(lef_macros) - {WITHDRAWN})
        if unknown:
            problems.append(f"no LEF view gives the size of {len(unknown)} of its masters: {', '.join(unknown[:5])}")
        memories = sorted(masters & set(shapes))
        for master in memories:
            if not shapes[master]:
                problems.append(f"{master} has no word count or width in its views")
            elif WITHDRAWN_SHAPE in shapes[master]:
                problems.append(f"{master} is {describe(shapes[master])}, the withdrawn shape")

        if problems:
            for problem in problems:
                print(f"FAIL {path}: {problem}")
            failed += 1
        else:
            sizes = ", ".join(f"{master} {describe(shapes[master])}" for master in memories)
            print(f"ok   {path}: {len(masters)} masters, memories {sizes or 'none'}, no {WITHDRAWN} and none of "
                  f"{describe({WITHDRAWN_SHAPE})}")
    print(f"{len(args.files) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
