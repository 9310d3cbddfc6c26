#!/usr/bin/env python3
"""Synthesized cells by unit"""

import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

from netlist_reader import Unreadable, read_netlist, top_module

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
UNIT_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(", re.M)


def read_units(path):
    """Unit instances of the top RTL module and their modules, in the order written"""
    text = COMMENTS.sub("", Path(path).read_text())
    units = [(match.group(2), match.group(1)) for match in UNIT_INSTANCE.finditer(text)]
    if not units:
        raise Unreadable(f"{path} instantiates no u_* unit")
    depth = re.search(r"parameter\s+int\s+CALENDAR_DEPTH\s*=\s*(\d+)", text)
    return units, depth.group(1) if depth else None


def read_liberty(paths):
    """Area of every cell, and whether it is a flop or a macro"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M)]
        if not starts:
            raise Unreadable(f"{path} holds no cell")
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            area = re.search(r"^\s*area\s*:\s*([\d.eE+-]+)", body, re.M)
            if not area:
                raise Unreadable(f"{path}: cell {name} has no area")
            cells[name] = {
                "area": float(area.group(1)),
                "register": re.search(r"^\s*ff\s*\(", body, re.M) is not None,
                "macro": path.name.startswith(("fakeram", "fakeregfile")),
            }
    return cells


def count(modules, module, cells, totals=None):
    """Cells, registers, macros and area of a module and everything below it"""
    totals = totals if totals is not None else Counter()
    for master, name in modules[module]:
        if master in modules:
            count(modules, master, cells, totals)
        elif master not in cells:
            raise Unreadable(f"{module}: {name} is a {master}, which is neither a module nor a library cell")
        elif cells[master]["macro"]:
            totals["macros"] += 1
        else:
            totals["cells"] += 1
            totals["registers"] += cells[master]["register"]
            totals["area"] += cells[master]["area"]
    return totals


def flat_registers(path, cells, units):
    """Registers of each unit in the flat netlist, by the unit prefix of their names"""
    modules = read_netlist(path)
    registers = Counter()
    total = Counter()
    for master, name in modules[top_module(modules)]:
        if master not in cells:
            raise Unreadable(f"{path}: {name} is a {master}, which is no library cell")
        if cells[master]["macro"]:
            continue
        total["cells"] += 1
        if cells[master]["register"]:
            unit = name.split(".")[0]
            registers[unit if unit in units else "top"] += 1
    return registers, total["cells"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=Path, required=True, help="top RTL module")
    parser.add_argument("--modules", action="store_true", help="print the unit modules and stop")
    parser.add_argument("--netlist", type=Path, help="netlist of the synthesis that kept the units")
    parser.add_argument("--flat", type=Path, help="flat netlist of the flow, from the same sources")
    parser.add_argument("--lib", type=Path, nargs="+", help="Liberty files of the synthesis")
    parser.add_argument("--depth", default="", help="CALENDAR_DEPTH of the synthesis, empty for the RTL default")
    parser.add_argument("-o", "--output", type=Path)
    args = parser.parse_args()

    try:
        units, default_depth = read_units(args.rtl)
        if args.modules:
            print(" ".join(sorted({module for _, module in units})))
            return 0
        if not (args.netlist and args.flat and args.lib and args.output):
            parser.error("--netlist, --flat, --lib and --output are needed for the table")

        print(f"size_by_unit: reading {len(args.lib)} Liberty files", flush=True)
        cells = read_liberty(args.lib)
        print(f"size_by_unit: reading {args.netlist}", flush=True)
        modules = read_netlist(args.netlist)
        top = top_module(modules)

        # Count each unit instance of the top, and the cells of the top itself
        names = {name for name, _ in units}
        found = {}
        top_cells = {top: []}
        for master, name in modules[top]:
            if master in modules:
                if name not in names:
                    raise Unreadable(f"{top} holds {name} ({master}), which the RTL does not name as a unit")
                found[name] = count(modules, master, cells)
            else:
                top_cells[top].append((master, name))
        missing = sorted(names - set(found))
        if missing:
            raise Unreadable(f"units not kept apart in {args.netlist}: {', '.join(missing)}")
        top_totals = count(top_cells, top, cells)

        print(f"size_by_unit: reading {args.flat}", flush=True)
        registers, flat_cells = flat_registers(args.flat, cells, names)
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(f"size_by_unit: {error}")
        print("SIZE BY UNIT FAIL")
        return 1

    # Write the table, largest unit first
    depth = args.depth or default_depth
    rows = sorted(((name, module, found[name]) for name, module in units), key=lambda row: -row[2]["cells"])
    rows.append(("top level", top, top_totals))
    total = Counter()
    for _, _, totals in rows:
        total.update(totals)
    lines = [
        "Synthesized cells by unit",
        "=========================",
        "",
        f"Generated by ``scripts/size_by_unit.py`` from a synthesis at ``CALENDAR_DEPTH`` = {depth} that kept every",
        "unit of the top as a module of its own, with the libraries, barred cells and constraints of the flow's",
        "synthesis (``make synth-units``). Registers are plain flops before the scan swap, and the area is that",
        "of the Liberty files. Macros are counted apart and are not in the area.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - unit",
        "     - module",
        "     - cells",
        "     - registers",
        "     - macros",
        "     - area (um2)",
        "     - share of cells",
    ]
    for name, module, totals in rows + [("total", "", total)]:
        lines += [
            f"   * - {'``' + name + '``' if name.startswith('u_') else name}",
            f"     - {'``' + module + '``' if module else ''}".rstrip(),
            f"     - {totals['cells']:,}",
            f"     - {totals['registers']:,}",
            f"     - {totals['macros']}",
            f"     - {totals['area']:,.1f}",
            f"     - {100 * totals['cells'] / total['cells']:.1f}%",
        ]
    lines += [
        "",
        f"The flat netlist of the flow, from the same sources, holds {flat_cells:,} cells. Keeping the units apart",
        f"changes the count by {total['cells'] - flat_cells:+,} cells ({100 * (total['cells'] - flat_cells) / flat_cells:+.1f}%).",
    ]
    differing = [(name, found[name]["registers"], registers[name]) for name, _ in units if found[name]["registers"] != registers[name]]
    if registers["top"] != top_totals["registers"]:
        differing.append(("top level", top_totals["registers"], registers["top"]))
    if differing:
        lines += ["", "The registers of these units differ from those of the flat netlist:", ""]
        lines += [f"- ``{name}``: {kept:,} here, {flat:,} in the flat netlist" for name, kept, flat in differing]
    else:
        lines += ["", f"Every unit holds the same number of registers as in the flat netlist ({total['registers']:,} in all)."]
    args.output.write_text("\n".join(lines) + "\n")

    for name, module, totals in rows + [("total", "", total)]:
        print(f"size_by_unit: {name:<22} {totals['cells']:>7,} cells {totals['registers']:>6,} registers {totals['area']:>9,.1f} um2")
    print(f"size_by_unit: flat netlist {flat_cells:,} cells; wrote {args.output}")
    if differing:
        print(f"size_by_unit: {len(differing)} unit(s) differ in registers from the flat netlist")
        print("SIZE BY UNIT FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
