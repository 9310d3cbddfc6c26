#!/usr/bin/env python3
"""Power by cell group"""

import argparse
import json
import math
import re
import sys
import time
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

from count_cells import MACROS, PHYSICAL, RULES, classify
from netlist_reader import Unreadable, identifier, read_netlist, skip_group, skip_statement, tokens_of, top_module

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw")
REGISTERS = r"^(SDF|DFF|DHL|DLL)"
CLOCK_GATES = r"^ICG"
CLOCK_PATH = r"^(BUF|HB|INV|CKINV)"
GROUP_TOLERANCE_MW = 0.001
REPORT_TOLERANCE_MW = 0.01
TOP_UNITS = 10
STANDARD_CELL = r"_ASAP7_75t_(\w*)$"
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

LOGIC = ("clock tree buffers and inverters", "clock gates", "registers behind a clock gate",
         "registers on the free clock", "hold buffers", "port buffers", "repair buffers and inverters",
         "combinational cells")

# Map the kinds of count_cells.py to groups
KIND_GROUPS = {
    "hold buffers": "hold buffers",
    "port buffers": "port buffers",
    "clock tree buffers and inverters": "clock tree buffers and inverters",
    "repair buffers and inverters": "repair buffers and inverters",
    "repair logic": "combinational cells",
    "tie cells": "combinational cells",
    "scan": "registers",
    "taps": "physical cells",
    "decap": "physical cells",
    "filler": "physical cells",
}


def say(message):
    print(f"power_split: {message}", flush=True)


def group_of(name, master):
    rule = classify(name, master)
    if rule is not None and KIND_GROUPS[RULES[rule][0]] != "registers":
        return KIND_GROUPS[RULES[rule][0]]
    if re.search(REGISTERS, master):
        return "registers"
    if rule is not None:
        return "combinational cells"
    if re.search(MACROS, master):
        return "memories"
    if re.search(CLOCK_GATES, master):
        return "clock gates"
    if re.search(PHYSICAL, master):
        return "physical cells"
    return "combinational cells"


def read_table(path):
    """Rows of the power table as (instance, master, internal, switching, leakage, total) in watts"""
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
                try:
                    values = [float(field) for field in fields[2:]]
                except ValueError:
                    raise Unreadable(f"{path}:{number}: cannot read the power of {fields[0]}")
                if not all(math.isfinite(value) for value in values):
                    raise Unreadable(f"{path}:{number}: {fields[0]} has a power that is not a number")

                # Allow for the rounding of the written figures only
                internal, switching, leakage, total = values
                if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                    raise Unreadable(f"{path}:{number}: the parts of {fields[0]} do not add up to its total")
                if fields[0] in names:
                    raise Unreadable(f"{path}:{number}: {fields[0]} is listed twice")
                names.add(fields[0])
                rows.append((fields[0], fields[1], *values))
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not rows:
        raise Unreadable(f"{path} holds no instance")
    return rows


def read_figures(path):
    """Power figures of the sign-off report, in mW"""
    try:
        report = json.loads(Path(path).read_text())
        power = report["checks"]["power"]
        figures = power["figures"]
    except (OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    except (KeyError, TypeError):
        raise Unreadable(f"{path} has no power check with figures")
    values = {}
    for name in FIGURES:
        value = figures.get(name, {}).get("value") if isinstance(figures.get(name), dict) else None
        if not isinstance(value, (int, float)):
            raise Unreadable(f"{path} has no power figure {name}")
        summary = report.get("figures", {}).get(name)
        if summary is not None and summary != value:
            raise Unreadable(f"{path} gives {name} as {value} in the power check and {summary} in its summary")
        values[name] = float(value)
    return values, power.get("status", "unknown")


def read_limits(path):
    """Specification power per memory master and the names of the clocks"""
    try:
        limits = tomllib.loads(Path(path).read_text())
    except (OSError, UnicodeDecodeError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    memories = limits.get("power", {}).get("macro_mw")
    if not isinstance(memories, dict) or not memories:
        raise Unreadable(f"{path} has no [power] macro_mw table")
    clocks = {clock.get("name", "") for clock in limits.get("timing", {}).get("clock", [])}
    clocks = {name for name in clocks if re.fullmatch(r"\w+", name)}
    if not clocks:
        raise Unreadable(f"{path} names no clock")
    return memories, clocks


def expression(tokens):
    return "".join(identifier(token) for token in tokens)


def read_pins(tokens, position, name):
    """Named connections of one instance, from the parenthesis at position to after its partner"""
    pins = {}
    position += 1
    while tokens[position] != ")":
        if tokens[position] != "." or tokens[position + 2] != "(":
            raise Unreadable(f"{name}: cannot read its connections at {tokens[position]!r}")
        pin = tokens[position + 1]
        end = skip_group(tokens, position + 2)
        pins[pin] = expression(tokens[position + 3:end - 1])
        position = end
        if tokens[position] == ",":
            position += 1
    return pins, position + 1


def read_connections(path, module):
    """Pins of every instance, input ports and plain assignments of one module"""
    try:
        tokens = list(tokens_of(Path(path).read_text()))
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    starts = [index for index in range(len(tokens) - 1)
              if tokens[index] == "module" and identifier(tokens[index + 1]) == module]
    if len(starts) != 1:
        raise Unreadable(f"{path}: module {module} is written {len(starts)} times")
    position = skip_statement(tokens, starts[0] + 2)
    instances = {}
    inputs = set()
    aliases = {}
    while position < len(tokens) and tokens[position] != "endmodule":
        word = tokens[position]
        end = skip_statement(tokens, position)
        statement = tokens[position:end - 1]

        # Read ports and assignments
        if word == "input":
            depth = 0
            for token in statement[1:]:
                depth += (token == "[") - (token == "]")
                if depth == 0 and token not in ("]", ","):
                    inputs.add(identifier(token))
        elif word == "assign":
            if statement.count("=") != 1:
                raise Unreadable(f"{path}: cannot read the assignment {' '.join(statement)[:80]}")
            split = statement.index("=")
            aliases[expression(statement[1:split])] = expression(statement[split + 1:])
        elif word in ("output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1", "parameter",
                      "localparam"):
            pass

        # Read instances, several to a statement if need be
        else:
            master = identifier(word)
            at = position + 1
            if tokens[at] == "#":
                at = skip_group(tokens, at + 1)
            while True:
                name = identifier(tokens[at])
                pins, at = read_pins(tokens, at + 1, name)
                instances[name] = (master, pins)
                if tokens[at] != ",":
                    break
                at += 1
            if at != end - 1:
                raise Unreadable(f"{path}: {master} {name} does not end with a semicolon")
        position = end
    if position == len(tokens):
        raise Unreadable(f"{path}: module {module} has no endmodule")
    return instances, inputs, aliases


def clock_drivers(instances):
    """Buffers, inverters and clock gates by the net that they drive"""
    drivers = {}
    for name, (master, pins) in instances.items():
        if re.search(CLOCK_PATH, master):
            if "A" not in pins or "Y" not in pins:
                raise Unreadable(f"{name} ({master}) has no A or Y pin")
            drivers[pins["Y"]] = (name, pins["A"])
        elif re.search(CLOCK_GATES, master):
            if "GCLK" not in pins:
                raise Unreadable(f"{name} ({master}) has no GCLK pin")
            drivers[pins["GCLK"]] = (name, None)
    return drivers


def clock_source(net, drivers, aliases, clocks, inputs, known):
    """The clock gate or clock port at the root of a clock net, as ("gate", name) or ("port", name)"""
    visited = []
    while net not in known:
        if net in visited:
            raise Unreadable(f"the clock net {net} lies on a loop")
        visited.append(net)
        if net in aliases:
            net = aliases[net]
        elif net in drivers:
            driver, source = drivers[net]
            if source is None:
                known[net] = ("gate", driver)
            else:
                net = source
        elif net in clocks:
            known[net] = ("port", net)
        elif re.sub(r"\[\d+\]$", "", net) in inputs:
            raise Unreadable(f"the clock net reaches the input port {net}, which the limits do not name as a clock")
        else:
            raise Unreadable(f"the clock net {net} is driven by no buffer, inverter, clock gate or clock port")
    for step in visited:
        known[step] = known[net]
    return known[net]


def flavour_of(name, master):
    """Threshold flavour of a standard cell, None for any other master"""
    match = re.search(STANDARD_CELL, master)
    if match is None:
        return None
    if match.group(1) not in FLAVOURS:
        raise Unreadable(f"{name} is a {master}, a standard cell of no known threshold flavour "
                         f"(the names end in {', '.join('_ASAP7_75t_' + suffix for suffix in FLAVOURS)})")
    return FLAVOURS[match.group(1)]


def unit_of(name):
    return name.split(".")[0] if "." in name else "top level"


def milliwatts(rows):
    return [math.fsum(row[index] for row in rows) * 1000 for index in range(2, 6)]


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, type=Path, help="sign-off report folder of the block")
    parser.add_argument("--limits", required=True, type=Path, help="limits file with the power per memory")
    parser.add_argument("--netlist", required=True, type=Path, help="final netlist of the same layout")
    parser.add_argument("--run", required=True, help="run name, such as S6")
    parser.add_argument("-o", "--output", required=True, type=Path, help="reStructuredText file to write")
    parser.add_argument("--logic-limit", type=float, metavar="MW", help="fail above this logic power in mW")
    args = parser.parse_args()
    if args.logic_limit is not None and not (math.isfinite(args.logic_limit) and args.logic_limit > 0):
        parser.error(f"--logic-limit must be a positive number of mW, not {args.logic_limit}")

    started = time.monotonic()
    try:
        missing = sorted(set(rule[0] for rule in RULES) - set(KIND_GROUPS))
        if missing:
            raise Unreadable(f"count_cells.py has the kinds {', '.join(missing)}, which no group takes")

        # Read the inputs
        report_path = args.reports / "report.json"
        table_path = args.reports / "power" / "instances.tsv"
        say(f"reading {report_path}")
        figures, status = read_figures(report_path)
        say(f"reading {args.limits}")
        memory_mw, clocks = read_limits(args.limits)
        say(f"reading {table_path}")
        rows = read_table(table_path)
        say(f"{len(rows):,} instances, {math.fsum(row[5] for row in rows) * 1000:.3f} mW")
        flavours = {row[0]: flavour_of(row[0], row[1]) for row in rows}
        say(f"reading {args.netlist}")
        modules = read_netlist(args.netlist)
        top = top_module(modules)
        masters = {name: master for master, name in modules[top]}
        if len(masters) != len(modules[top]):
            raise Unreadable(f"{args.netlist}: an instance name of {top} is used twice")
        instances, inputs, aliases = read_connections(args.netlist, top)
        if set(instances) != set(masters):
            raise Unreadable(f"{args.netlist}: the instances of {top} were read two different ways")
        say(f"{len(instances):,} instances in {top}, clocks {', '.join(sorted(clocks))}")
        missing = sorted(clocks - inputs)
        if missing:
            raise Unreadable(f"{args.netlist}: the clocks {', '.join(missing)} are no input ports of {top}")

        # Group the table and match it to the netlist
        groups = defaultdict(list)
        for row in rows:
            name, master = row[0], row[1]
            group = group_of(name, master)
            if name in masters:
                if masters[name] != master:
                    raise Unreadable(f"{name} is a {master} in the table and a {masters[name]} in the netlist")
            elif group != "physical cells":
                raise Unreadable(f"{name} ({master}) is in the table and not in the netlist")
            groups[group].append(row)
        listed = {row[0] for row in rows}
        absent = [name for name in masters if name not in listed]
        if absent:
            raise Unreadable(f"{len(absent)} netlist instances are not in the table, such as {absent[0]}")
        say(f"{len(groups['clock gates'])} clock gates, {len(groups['registers']):,} registers, "
            f"{len(groups['memories'])} memories")

        # Trace the registers to a clock gate or a clock port
        drivers = clock_drivers(instances)
        known = {}
        ports = Counter()
        for row in groups.pop("registers"):
            name = row[0]
            pins = instances[name][1]
            if "CLK" not in pins:
                raise Unreadable(f"the register {name} has no CLK pin")
            try:
                kind, source = clock_source(pins["CLK"], drivers, aliases, clocks, inputs, known)
            except Unreadable as error:
                raise Unreadable(f"register {name}: {error}")
            if kind == "gate":
                groups["registers behind a clock gate"].append(row)
            else:
                groups["registers on the free clock"].append(row)
                ports[source] += 1
        say(f"{len(groups['registers behind a clock gate']):,} registers behind a clock gate, "
            f"{len(groups['registers on the free clock']):,} on the free clock "
            f"({', '.join(f'{count:,} on {port}' for port, count in sorted(ports.items()))})")

        # Add the specification power of the memories
        specification = 0.0
        by_memory = defaultdict(list)
        for row in groups["memories"]:
            if row[1] not in memory_mw:
                raise Unreadable(f"{args.limits} gives no power for the memory {row[1]} ({row[0]})")
            specification += memory_mw[row[1]]
            by_memory[row[1]].append(row)

        # Check the groups against the table and the report
        power = {group: milliwatts(groups[group]) for group in (*LOGIC, "memories", "physical cells")}
        table_mw = milliwatts(rows)
        logic_mw = [math.fsum(power[group][index] for group in LOGIC) for index in range(4)]
        grouped = sum(len(groups[group]) for group in power)
        if grouped != len(rows):
            raise Unreadable(f"the groups hold {grouped} instances, the table {len(rows)}")
        if any(value for row in groups["physical cells"] for value in row[2:]):
            raise Unreadable(f"physical cells draw {power['physical cells'][3]:.6f} mW, not zero")
        for index, column in enumerate(COLUMNS[2:]):
            total = math.fsum(power[group][index] for group in power)
            if abs(total - table_mw[index]) > GROUP_TOLERANCE_MW:
                raise Unreadable(f"the groups add up to {total:.4f} mW of {column}, the table to {table_mw[index]:.4f}")
        for index, name in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
            if abs(table_mw[index] - figures[name]) > REPORT_TOLERANCE_MW:
                raise Unreadable(f"the table gives {table_mw[index]:.3f} mW and the report {name} {figures[name]:.3f}")
        block_mw = table_mw[3] + specification
        if abs(block_mw - figures["power_mw"]) > REPORT_TOLERANCE_MW:
            raise Unreadable(f"the table and the specification memory power give {block_mw:.3f} mW, "
                             f"the report's power_mw {figures['power_mw']:.3f}")
        report_logic = figures["power_mw"] - figures["macro_power_mw"]
        if abs(logic_mw[3] - report_logic) > REPORT_TOLERANCE_MW:
            raise Unreadable(f"the logic groups give {logic_mw[3]:.3f} mW, the report's power_mw less "
                             f"macro_power_mw {report_logic:.3f}")

        # Split the logic leakage by threshold flavour
        by_flavour = defaultdict(list)
        for group in LOGIC:
            for row in groups[group]:
                if flavours[row[0]] is None:
                    raise Unreadable(f"the logic cell {row[0]} is a {row[1]}, which is no standard cell")
                by_flavour[flavours[row[0]]].append(row)
        leakage_mw = {flavour: milliwatts(by_flavour[flavour])[2] for flavour in FLAVOURS.values()}
        if abs(math.fsum(leakage_mw.values()) - logic_mw[2]) > GROUP_TOLERANCE_MW:
            raise Unreadable(f"the flavours add up to {math.fsum(leakage_mw.values()):.4f} mW of leakage, "
                             f"the logic groups to {logic_mw[2]:.4f}")
    except Unreadable as error:
        say(str(error))
        print("POWER SPLIT FAIL")
        return 1

    # Print the split
    def line(label, count, values, extra=0.0):
        parts = " ".join(f"{value:>9.3f}" for value in values)
        return f"{label:<34} {count:>7,} {parts} {extra:>9.3f} {values[3] + extra:>9.3f}"

    lines = [f"{'group':<34} {'cells':>7} {'internal':>9} {'switch':>9} {'leakage':>9} {'table':>9} "
             f"{'spec':>9} {'total':>9}"]
    lines += [line(group, len(groups[group]), power[group]) for group in LOGIC]
    lines.append(line("logic", sum(len(groups[group]) for group in LOGIC), logic_mw))
    lines.append(line("memories", len(groups["memories"]), power["memories"], specification))
    lines.append(line("physical cells", len(groups["physical cells"]), power["physical cells"]))
    lines.append(line("block", len(rows), table_mw, specification))
    print("\n".join(lines))
    for flavour, leakage in leakage_mw.items():
        say(f"{flavour:<5} {len(by_flavour[flavour]):>7,} logic cells, leakage {leakage:.4f} mW")

    # Sum the registers on the free clock by unit
    units = defaultdict(lambda: [[], 0])
    for row in groups["registers on the free clock"]:
        units[unit_of(row[0])][0].append(row)
    for row in groups["registers behind a clock gate"]:
        units[unit_of(row[0])][1] += 1
    free_mw = power["registers on the free clock"][3]
    ranked = sorted(((unit, members, gated) for unit, (members, gated) in units.items() if members),
                    key=lambda item: -milliwatts(item[1])[3])

    # Write the document
    def cells(values, count, extra=None):
        spec = "" if extra is None else f"{extra:.3f}"
        total = values[3] + (extra or 0.0)
        return [f"{count:,}", *(f"{value:.3f}" for value in values), spec, f"{total:.3f}"]

    title = f"Power by cell group, run {args.run}"
    text = [title, "=" * len(title), ""]
    text.append(
        f"This file is generated by ``scripts/power_split.py``. It splits the block power of run {args.run} "
        f"from the run's ``report.json`` and ``power/instances.tsv``, the final netlist of the same layout "
        f"and the specification's power per memory in ``{args.limits}``. "
        f"The sign-off power check of that run has the status ``{status}``. "
        f"Each register's clock pin is traced back through buffers and inverters to a clock gate or a clock port, "
        f"and its clock pin power is part of its own internal power. "
        f"The memory rows of the table hold only what the memory models give, so the specification's power "
        f"per memory is added in its own column.")
    text.append("")
    header = ["Group", "Cells", "Internal", "Switching", "Leakage", "Table total", "Specification", "Total"]
    table = [[group.capitalize(), *cells(power[group], len(groups[group]))] for group in LOGIC]
    table.append(["**Logic**", *cells(logic_mw, sum(len(groups[group]) for group in LOGIC))])
    table.append(["Memories", *cells(power["memories"], len(groups["memories"]), specification)])
    table.append(["Physical cells", *cells(power["physical cells"], len(groups["physical cells"]))])
    table.append(["**Block**", *cells(table_mw, len(rows), specification)])
    text.append(list_table("Power by group in mW", header, table, (30, 8, 9, 9, 9, 9, 9, 9)))

    header = ["Flavour", "Cells", "Leakage", "Share of the logic leakage"]
    table = [[flavour, f"{len(by_flavour[flavour]):,}", f"{leakage:.4f}",
              f"{100 * leakage / logic_mw[2]:.1f} %" if logic_mw[2] else "none"]
             for flavour, leakage in leakage_mw.items()]
    table.append(["**Logic**", f"{sum(len(members) for members in by_flavour.values()):,}",
                  f"{math.fsum(leakage_mw.values()):.4f}", "100.0 %" if logic_mw[2] else "none"])
    text.append(list_table("Leakage by threshold voltage in mW", header, table, (30, 10, 12, 14)))

    header = ["Memory", "Instances", "Table total", "Specification per memory", "Specification total"]
    table = [[f"``{master}``", len(members), f"{milliwatts(members)[3]:.3f}", f"{memory_mw[master]:.3f}",
              f"{memory_mw[master] * len(members):.3f}"] for master, members in sorted(by_memory.items())]
    text.append(list_table("Memories in mW", header, table, (30, 10, 12, 14, 14)))

    header = ["Figure", "Sign-off report", "This split"]
    table = [["Block power", f"{figures['power_mw']:.3f}", f"{block_mw:.3f}"],
             ["Memory power", f"{figures['macro_power_mw']:.3f}", f"{power['memories'][3] + specification:.3f}"],
             ["Logic power", f"{report_logic:.3f}", f"{logic_mw[3]:.3f}"]]
    text.append(list_table("Check against the sign-off report in mW", header, table, (30, 15, 15)))

    header = ["Unit", "Registers on the free clock", "Their power", "Share of the free clock group",
              "Registers behind a clock gate"]
    table = []
    for unit, members, gated in ranked[:TOP_UNITS]:
        unit_mw = milliwatts(members)[3]
        table.append([f"``{unit}``" if unit != "top level" else unit, f"{len(members):,}", f"{unit_mw:.3f}",
                      f"{100 * unit_mw / free_mw:.1f} %", f"{gated:,}"])
    text.append(list_table(f"Registers on the free clock by unit, top {TOP_UNITS} by power in mW", header, table,
                           (30, 12, 10, 12, 12)))
    try:
        args.output.parent.mkdir(parents=True, exist_ok=True)
        args.output.write_text("\n".join(text))
    except OSError as error:
        say(f"cannot write {args.output}: {error}")
        print("POWER SPLIT FAIL")
        return 1
    say(f"wrote {args.output} in {time.monotonic() - started:.0f} s")

    # Hold the logic power to its limit
    if args.logic_limit is not None:
        if logic_mw[3] > args.logic_limit:
            print(f"FAIL logic power {logic_mw[3]:.3f} mW is above the limit of {args.logic_limit:.3f} mW")
            print("POWER SPLIT FAIL")
            return 1
        print(f"ok   logic power {logic_mw[3]:.3f} mW, at most {args.logic_limit:.3f} mW")
    print("POWER SPLIT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
