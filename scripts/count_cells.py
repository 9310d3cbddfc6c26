#!/usr/bin/env python3
"""Cells added by the layout, by kind"""

import argparse
import re
import sys
import time
from collections import Counter
from pathlib import Path

from netlist_reader import Unreadable, read_netlist, top_module

MACROS = r"^(fakeram|fakeregfile)_"
BUFFERS = r"^(BUF|HB)"
INVERTERS = r"^(INV|CKINV)"
PHYSICAL = r"^(TAPCELL|DECAP|FILLER)"

# Kinds of the cells that the layout adds, told by instance name and master
# Every rule gives a kind, a label for the names and a master class. Instances kept from synthesis are counted apart.
RULES = [
    ("hold buffers", "hold*", r"^hold\d+$", BUFFERS),
    ("port buffers", "input*", r"^input\d+$", BUFFERS),
    ("port buffers", "output*", r"^output\d+$", BUFFERS),
    ("port buffers", "scan_en_port* (the scan enable's, named at placement)", r"^scan_en_port\d*$", BUFFERS),
    ("clock tree buffers and inverters", "clkbuf_* (tree)", r"^clk(buf|inv)_(?!memory_)", f"{BUFFERS}|{INVERTERS}"),
    ("clock tree buffers and inverters", "clkbuf_memory_* (one per macro)", r"^clkbuf_memory_", BUFFERS),
    ("repair buffers and inverters", "rebuffer*", r"^rebuffer\d+$", f"{BUFFERS}|{INVERTERS}"),
    ("repair buffers and inverters", "load_slew*", r"^load_slew\d+$", BUFFERS),
    ("repair buffers and inverters", "split*", r"^split\d+$", f"{BUFFERS}|{INVERTERS}"),
    ("repair buffers and inverters", "max_cap*, max_length*, fanout*, wire*",
     r"^(max_cap|max_length|fanout|wire)\d+$", BUFFERS),
    ("repair logic", "remap* (gates remapped by setup repair)", r"^remap\d+$", r"^(?!TAPCELL|DECAP|FILLER|TIE)"),
    ("repair logic", "clone* (gates cloned by setup repair)", r"^clone\d+$", r"^(?!TAPCELL|DECAP|FILLER|TIE)"),
    ("tie cells", "TIE* masters", r"", r"^TIE"),
    ("scan", "scan*, lockup*", r"^(scan|lockup)", r""),
    ("scan", "SDF*, DHL*, DLL* masters", r"", r"^(SDF|DHL|DLL)"),
    ("taps", "TAP_TAPCELL_ROW_* (well taps)", r"^TAP_TAPCELL_ROW_", r"^TAPCELL"),
    ("taps", "PHY_EDGE_ROW_* (row end caps)", r"^PHY_EDGE_ROW_", r"^TAPCELL"),
    ("decap", "FILLER_*", r"^FILLER_", r"^DECAP"),
    ("filler", "FILLER_*", r"^FILLER_", r"^FILLER"),
]


def read_components(path):
    """Instance names and masters of the COMPONENTS section"""
    declared = None
    components = []
    inside = False
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not inside:
                    match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                    if match:
                        declared = int(match.group(1))
                        inside = True
                    continue
                if re.match(r"\s*END\s+COMPONENTS", line):
                    break
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components.append((match.group(1).replace("\\", ""), match.group(2)))
                elif not re.match(r"\s*\+", line) and line.strip():
                    raise Unreadable(f"{path}:{number}: cannot read {line.strip()[:80]!r}")
            else:
                raise Unreadable(f"{path} has no complete COMPONENTS section")
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if declared is None:
        raise Unreadable(f"{path} has no COMPONENTS section")
    if declared != len(components):
        raise Unreadable(f"{path} declares {declared} components and lists {len(components)}")
    return components


def stem(master):
    """Master without its threshold flavour (AND2x2_ASAP7_75t_R gives AND2x2)"""
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def family(master):
    """Master without its drive strength and threshold flavour (AND2x2_ASAP7_75t_R gives AND2)"""
    return re.sub(r"x(p\d+|\d+)f?$", "", stem(master))


def classify(name, master):
    for index, (_, _, name_pattern, master_pattern) in enumerate(RULES):
        if re.search(name_pattern, name) and re.search(master_pattern, master):
            return index
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="final DEF")
    parser.add_argument("--netlist", required=True, type=Path, help="synthesized netlist")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        print(f"count_cells: reading {args.netlist}", flush=True)
        modules = read_netlist(args.netlist)
        synthesized = {name: master for master, name in modules[top_module(modules)]}
        print(f"count_cells: reading {args.def_file}", flush=True)
        components = read_components(args.def_file)
    except Unreadable as error:
        print(f"count_cells: {error}")
        print("COUNT CELLS FAIL")
        return 1

    # Split the placed instances into those of synthesis and those the layout added
    kept = Counter()
    changes = Counter()
    counts = Counter()
    others = []
    for name, master in components:
        if name in synthesized:
            before = synthesized[name]
            kept["macros" if re.match(MACROS, master) else "cells"] += 1
            if master == before:
                changes["unchanged"] += 1
            elif family(before) == "DFFHQN" and family(master) == "SDFH":
                changes["swapped to the scan twin"] += 1
            elif stem(before) == stem(master):
                changes["moved to another threshold flavour"] += 1
            elif family(before) == family(master):
                changes["resized"] += 1
            else:
                changes["given another function"] += 1
            continue
        rule = classify(name, master)
        if rule is None:
            others.append((name, master))
        else:
            counts[rule] += 1
    removed = len(synthesized) - sum(kept.values())

    # Print the table, kinds in the order of the rules
    rows = [("synthesized cells kept", "as synthesized", kept["cells"]), ("macros", "as synthesized", kept["macros"])]
    for index, (kind, label, _, _) in enumerate(RULES):
        rows.append((kind, label, counts[index]))
    rows.append(("other", "matching no rule", len(others)))
    total = sum(row[2] for row in rows)
    physical = sum(counts[index] for index, rule in enumerate(RULES) if rule[0] in ("taps", "decap", "filler"))
    logic = total - physical - kept["macros"]

    print(f"\n{'kind':<34}  {'names':<40}  {'cells':>8}")
    for kind, label, count in rows:
        print(f"{kind:<34}  {label:<40}  {count:>8,}")
    print(f"{'placed in all':<34}  {'':<40}  {total:>8,}")
    print()
    for kind in dict.fromkeys(rule[0] for rule in RULES):
        print(f"count_cells: {kind}: {sum(counts[i] for i, rule in enumerate(RULES) if rule[0] == kind):,}")
    print(f"count_cells: added by the layout: {sum(counts.values()) + len(others):,} ({physical:,} taps, decap and filler)")
    print(f"count_cells: cells without macros, taps, decap and filler: {logic:,}")
    print(f"count_cells: synthesized netlist: {len(synthesized):,} instances, {removed:,} of them no longer placed")
    for change, count in changes.items():
        print(f"count_cells: kept instances {change}: {count:,}")

    if others:
        print(f"count_cells: {len(others)} instance(s) match no rule:")
        for name, master in others:
            print(f"  {name} {master}")
    if total != len(components):
        print(f"count_cells: the rows add up to {total}, not the {len(components)} components of the DEF")
        print("COUNT CELLS FAIL")
        return 1
    print(f"count_cells: {len(components):,} components counted in {time.monotonic() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
