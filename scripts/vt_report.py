#!/usr/bin/env python3
"""SLVT cells by unit and path"""

import argparse
import math
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

from netlist_reader import Unreadable, read_netlist, top_module

COLUMNS = ("instance", "master", "startpoint", "endpoint", "slack_ps")
STANDARD_CELL = r"_ASAP7_75t_(\w*)$"
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MACROS = r"^(fakeram|fakeregfile)_"
NO_UNIT = "repair or synthesis (no unit in name)"
UNTIMED = "no timed path"
BROADCAST_WORDS = r"broadcast|merged|entry_|g_entry\[|select|pick"
CLASSES = ("ready window broadcast cone", "booking loop", "macro to crossbar", "ports", "other")
SLACK_BINS = ((None, 0.0, "under 0 ps"), (0.0, 10.0, "0 to 10 ps"), (10.0, 25.0, "10 to 25 ps"),
              (25.0, 50.0, "25 to 50 ps"), (50.0, None, "50 ps and over"))
OTHER_UNITS = 5


def say(message):
    print(f"vt_report: {message}", flush=True)


def read_paths(path):
    """Rows of the path table as (instance, master, startpoint, endpoint, slack in ps or None)"""
    rows = []
    names = set()
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if tuple(header) != COLUMNS:
                raise Unreadable(f"{path}: expected the columns {' '.join(COLUMNS)}, found {' '.join(header)}")
            for number, line in enumerate(handle, 2):
                if not line.endswith("\n"):
                    raise Unreadable(f"{path}:{number}: the last line is cut short")
                fields = line[:-1].split("\t")
                if len(fields) != len(COLUMNS):
                    raise Unreadable(f"{path}:{number}: {len(fields)} fields instead of {len(COLUMNS)}")
                name, master, start, end, slack = fields
                if not name or not master.endswith("_ASAP7_75t_SL"):
                    raise Unreadable(f"{path}:{number}: {name or 'an empty name'} is a {master or 'blank master'}, "
                                     f"not an SLVT cell")
                if name in names:
                    raise Unreadable(f"{path}:{number}: {name} is listed twice")
                names.add(name)

                # Take the slack, or no path at all
                if slack == "none":
                    if start or end:
                        raise Unreadable(f"{path}:{number}: {name} has a path from {start} to {end} but no slack")
                    rows.append((name, master, "", "", None))
                    continue
                try:
                    value = float(slack)
                except ValueError:
                    raise Unreadable(f"{path}:{number}: cannot read the slack {slack!r} of {name}")
                if not math.isfinite(value):
                    raise Unreadable(f"{path}:{number}: {name} has the slack {slack}")
                if not start or not end:
                    raise Unreadable(f"{path}:{number}: {name} has a slack but no startpoint or endpoint")
                rows.append((name, master, start, end, value))
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not rows:
        raise Unreadable(f"{path} holds no SLVT cell")
    if all(row[4] is None for row in rows):
        raise Unreadable(f"{path}: no SLVT cell lies on a timed path")
    return rows


def read_cells(path):
    """Masters of the top module's instances, the count by flavour and the macro instances"""
    modules = read_netlist(path)
    top = top_module(modules)
    masters = {}
    flavours = Counter()
    for master, name in modules[top]:
        if name in masters:
            raise Unreadable(f"{path}: the instance name {name} is used twice")
        masters[name] = master
        match = re.search(STANDARD_CELL, master)
        if match is None:
            continue
        if match.group(1) not in FLAVOURS:
            raise Unreadable(f"{path}: {name} is a {master}, a standard cell of no known threshold flavour")
        flavours[FLAVOURS[match.group(1)]] += 1
    macros = {name for name, master in masters.items() if re.search(MACROS, master)}
    if not sum(flavours.values()):
        raise Unreadable(f"{path} holds no ASAP7 standard cell")
    return top, masters, flavours, macros


def is_port(point):
    return "/" not in point and "." not in point


def unit_of(point):
    """Top-level instance of a pin or instance name, "ports" for a port"""
    if is_port(point):
        return "ports"
    instance = point.rsplit("/", 1)[0]
    return instance.split(".", 1)[0] if "." in instance else "top level"


def own_unit(name):
    return name.split(".", 1)[0] if "." in name else NO_UNIT


def path_class(start, end, macros):
    """First class whose rule the path meets"""
    start_unit = unit_of(start)
    end_unit = unit_of(end)
    if (end_unit == "u_ready_window" and re.search(BROADCAST_WORDS, end)) or \
            start.startswith("u_ready_window.broadcast_"):
        return "ready window broadcast cone"
    if end_unit == "u_slot_calendar" or (start_unit == "u_slot_calendar" and end_unit in ("u_ready_window", "u_intake")):
        return "booking loop"
    if ("/" in start and start.rsplit("/", 1)[0] in macros) or end_unit == "u_operand_crossbar":
        return "macro to crossbar"
    if is_port(start) or is_port(end):
        return "ports"
    return "other"


def slack_bin(slack):
    for low, high, label in SLACK_BINS:
        if (low is None or slack >= low) and (high is None or slack < high):
            return label
    raise Unreadable(f"the slack {slack} ps falls in no range")


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return "\n".join(lines) + "\n"


def share(count, total):
    return f"{100 * count / total:.1f} %"


def worst(slacks):
    return f"{min(slacks):.1f}" if slacks else ""


def label(unit):
    return f"``{unit}``" if unit.startswith("u_") else unit


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--paths", required=True, type=Path, help="worst path of each SLVT cell, as the layout wrote it")
    parser.add_argument("--netlist", required=True, type=Path, help="final netlist of the same layout")
    parser.add_argument("--run", required=True, help="run or build name, such as P4")
    parser.add_argument("--slvt-max", type=float, default=25.0, help="largest SLVT share in percent")
    parser.add_argument("-o", "--output", required=True, type=Path, help="reStructuredText file to write")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        # Read the inputs
        say(f"reading {args.paths}")
        rows = read_paths(args.paths)
        timed = [row for row in rows if row[4] is not None]
        say(f"{len(rows):,} SLVT cells, {len(timed):,} on a timed path")
        say(f"reading {args.netlist}")
        top, masters, flavours, macros = read_cells(args.netlist)
        total = sum(flavours.values())
        say(f"{total:,} standard cells in {top}, {len(macros)} macros")

        # Match the table to the netlist
        listed = {row[0] for row in rows}
        slvt = {name for name, master in masters.items() if master.endswith("_ASAP7_75t_SL")}
        for name, master, *_ in rows:
            if masters.get(name) != master:
                raise Unreadable(f"{name} is a {master} in {args.paths} and "
                                 f"{'a ' + masters[name] if name in masters else 'absent'} in {args.netlist}")
        if slvt - listed:
            raise Unreadable(f"{len(slvt - listed)} SLVT cells of the netlist are not in {args.paths}, "
                             f"such as {sorted(slvt - listed)[0]}")
        if not macros:
            raise Unreadable(f"{args.netlist} holds no memory macro, so no path can start at one")
    except Unreadable as error:
        say(str(error))
        print("VT REPORT FAIL")
        return 1

    # Sort the cells by unit, class and slack
    by_end_unit = defaultdict(list)
    by_own_unit = defaultdict(list)
    by_class = defaultdict(list)
    by_bin = Counter()
    other_units = Counter()
    for name, master, start, end, slack in rows:
        by_own_unit[own_unit(name)].append(slack)
        if slack is None:
            by_end_unit[UNTIMED].append(slack)
            by_class[UNTIMED].append(slack)
            by_bin[UNTIMED] += 1
            continue
        by_end_unit[unit_of(end)].append(slack)
        kind = path_class(start, end, macros)
        by_class[kind].append(slack)
        by_bin[slack_bin(slack)] += 1
        if kind == "other":
            other_units[unit_of(end)] += 1
    slvt_share = 100 * flavours["SLVT"] / total
    passed = slvt_share <= args.slvt_max

    # Print the summary
    for flavour in FLAVOURS.values():
        say(f"{flavour:<5} {flavours[flavour]:>7,} {share(flavours[flavour], total):>8}")
    for kind in (*CLASSES, UNTIMED):
        say(f"{kind:<30} {len(by_class[kind]):>6,}")
    for _, _, name in SLACK_BINS:
        say(f"slack {name:<24} {by_bin[name]:>6,}")

    # Write the document
    title = f"SLVT cells by unit and path, run {args.run}"
    text = [title, "=" * len(title), ""]
    text.append(
        f"This file is generated by ``scripts/vt_report.py``. It reads the worst setup path through each SLVT cell "
        f"of run {args.run} from ``{args.paths}``, as the layout tool timed it at the slow corner, and the cell "
        f"counts from the final netlist ``{args.netlist}``. Synthesis maps to RVT and LVT only, so every SLVT cell "
        f"was placed by timing repair. {len(rows) - len(timed)} SLVT cells lie on no timed path, which is the case "
        f"of a buffer on a net that the constraints hold constant.")
    text.append("")

    header = ["Flavour", "Cells", "Share"]
    table = [[flavour, f"{flavours[flavour]:,}", share(flavours[flavour], total)] for flavour in FLAVOURS.values()]
    table.append(["**Standard cells**", f"{total:,}", "100.0 %"])
    text.append(list_table("Standard cells by threshold flavour", header, table, (30, 12, 12)))
    verdict = "within" if passed else "above"
    text.append(f"The SLVT share is {slvt_share:.1f} %, {verdict} the specification's cap of {args.slvt_max:.0f} %.")
    text.append("")

    text.append(
        "Repair cells carry no unit in their own names, so each SLVT cell is counted under the unit of the endpoint "
        "of its worst path. A port endpoint counts as ports, and a register outside every unit as top level.")
    text.append("")
    header = ["Endpoint unit", "SLVT cells", "Share", "Worst slack (ps)"]
    ranked = sorted(by_end_unit.items(), key=lambda item: (item[0] == UNTIMED, -len(item[1]), item[0]))
    table = [[label(unit), f"{len(slacks):,}", share(len(slacks), len(rows)),
              worst([slack for slack in slacks if slack is not None])] for unit, slacks in ranked]
    text.append(list_table("SLVT cells by the endpoint unit of their worst path", header, table, (30, 12, 12, 12)))

    header = ["Unit in the cell name", "SLVT cells", "Share"]
    ranked = sorted(by_own_unit.items(), key=lambda item: (item[0] == NO_UNIT, -len(item[1]), item[0]))
    table = [[label(unit), f"{len(slacks):,}", share(len(slacks), len(rows))] for unit, slacks in ranked]
    text.append(list_table("SLVT cells by their own name", header, table, (30, 12, 12)))

    text.append("Each cell with a timed path takes the first class whose rule its worst path meets:")
    text.append("")
    text.append(f"* Ready window broadcast cone: the endpoint is in ``u_ready_window`` and its name holds broadcast, "
                f"merged, entry\\_, g_entry, select or pick, or the path starts at a ``u_ready_window.broadcast_*`` register.")
    text.append("* Booking loop: the endpoint is in ``u_slot_calendar``, or the path runs from ``u_slot_calendar`` "
                "to ``u_ready_window`` or ``u_intake``.")
    text.append(f"* Macro to crossbar: the path starts at one of the {len(macros)} memory macros, or ends in "
                f"``u_operand_crossbar``.")
    text.append("* Ports: the path starts or ends at a port of the block.")
    text.append("* Other: every remaining path.")
    text.append("")
    header = ["Path class", "SLVT cells", "Share", "Worst slack (ps)"]
    table = [[kind.capitalize(), f"{len(by_class[kind]):,}", share(len(by_class[kind]), len(rows)),
              worst([slack for slack in by_class[kind] if slack is not None])] for kind in (*CLASSES, UNTIMED)]
    text.append(list_table("SLVT cells by path class", header, table, (30, 12, 12, 12)))

    header = ["Endpoint unit", "SLVT cells"]
    table = [[label(unit), f"{count:,}"] for unit, count in other_units.most_common(OTHER_UNITS)]
    if table:
        text.append(list_table(f"Other paths by endpoint unit, top {OTHER_UNITS}", header, table, (30, 12)))

    text.append(
        "The slack of each SLVT cell's worst path tells whether SLVT sits only on paths that were near missing.")
    text.append("")
    header = ["Slack of the worst path", "SLVT cells", "Share"]
    table = [[name, f"{by_bin[name]:,}", share(by_bin[name], len(rows))] for _, _, name in SLACK_BINS]
    table.append([UNTIMED.capitalize(), f"{by_bin[UNTIMED]:,}", share(by_bin[UNTIMED], len(rows))])
    text.append(list_table("SLVT cells by slack", header, table, (30, 12, 12)))
    try:
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text("\n".join(text))
    except OSError as error:
        say(f"cannot write {args.output}: {error}")
        print("VT REPORT FAIL")
        return 1
    say(f"wrote {args.output} in {time.monotonic() - started:.0f} s")

    # Hold the SLVT share to its cap
    if not passed:
        print(f"FAIL SLVT share {slvt_share:.1f}% of {total:,} cells is above {args.slvt_max:.0f}%")
        print("VT REPORT FAIL")
        return 1
    print(f"ok   SLVT share {slvt_share:.1f}% of {total:,} cells, at most {args.slvt_max:.0f}%")
    print("VT REPORT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
