#!/usr/bin/env python3
"""Floorplan and scan targets of the placed block"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_withdrawn import WITHDRAWN, WITHDRAWN_SHAPE, describe, memory_shapes, read_lef_macros

WEST = ("rename_", "ahb_", "core_clk", "fabric_clk", "core_rst_n", "fabric_rst_n", "scan_")
EAST = ("engine_", "load_")
CLOCK_PORTS = ("core_clk", "fabric_clk")
MACROS = ("fakeram_256x64", "fakeregfile_64x64")
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "H", "L", "SN", "CON"}


class Unreadable(Exception):
    pass


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    if not settings:
        raise Unreadable(f"{path} sets nothing")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(
            r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(path).read_text(), re.M | re.S
        ):
            sizes[name] = (float(width), float(height))
    if not sizes:
        raise Unreadable("no cell sizes in the LEF files")
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise Unreadable(f"no {name} section")
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not units or not die:
            raise Unreadable(f"{path} has no units or die area")
        self.dbu = int(units.group(1))
        self.die = [int(value) / self.dbu for value in die.groups()]

        rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
        if not rows:
            raise Unreadable(f"{path} has no rows")
        x0 = min(int(r[0]) for r in rows)
        y0 = min(int(r[1]) for r in rows)
        x1 = max(int(r[0]) + int(r[2]) * int(r[4]) for r in rows)
        y1 = max(int(r[1]) for r in rows)
        self.core = [x0 / self.dbu, y0 / self.dbu, x1 / self.dbu, y1 / self.dbu]

        self.components = {}
        for entry in section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
            halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", match.group(3))
            self.components[match.group(1)] = {
                "master": match.group(2),
                "place": (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu, place.group(3)) if place else None,
                "halo": [int(value) / self.dbu for value in halo.groups()] if halo else None,
            }

        self.pins = {}
        for entry in section(text, "PINS"):
            name = entry.split()[1]
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            net = re.search(r"\+\s+NET\s+(\S+)", entry)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
            self.pins[name] = {
                "direction": direction.group(1) if direction else None,
                "layer": layer.group(1) if layer else None,
                "place": (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu) if place else None,
                "net": net.group(1) if net else None,
            }

        self.nets = {}
        self.net_of = {}
        for entry in section(text, "NETS"):
            name = entry.split()[1]
            members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            self.nets[name] = members
            for member in members:
                self.net_of[member] = name

        self.special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)\s+\d+\s+\+\s+SHAPE\s+STRIPE", text))


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, what):
        print(("ok   " if ok else "FAIL ") + what)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def area(design, sizes):
    total = 0.0
    for name, component in design.components.items():
        if component["master"] not in sizes:
            raise Unreadable(f"no LEF size for {component['master']} ({name})")
        width, height = sizes[component["master"]]
        total += width * height
    return total


def check_floorplan(report, design, sizes, settings):
    x0, y0, x1, y1 = design.core
    width = x1 - x0
    # The top row's origin is its lower edge, so add one row height
    height = y1 - y0 + float(settings["row_height"])
    utilization = area(design, sizes) / (width * height)
    target = float(settings["core_utilization"])
    report.check(abs(utilization - target) <= 0.01, f"floorplan utilization {100 * utilization:.2f}% (target {100 * target:.0f}% within a point)")
    die_width = design.die[2] - design.die[0]
    die_height = design.die[3] - design.die[1]
    aspect = die_width / die_height
    report.check(abs(aspect - float(settings["die_aspect"])) <= 0.01, f"die aspect {aspect:.4f} (target {settings['die_aspect']}), {die_width:.3f} x {die_height:.3f} um")
    slot_width, slot_height = (float(value) for value in settings["die_size"].split())
    report.check(abs(die_width - slot_width) < 0.0005 and abs(die_height - slot_height) < 0.0005,
                 f"die {die_width:.3f} x {die_height:.3f} um (slot {slot_width:.3f} x {slot_height:.3f} um)")
    return (x0, y0, x1, y0 + height)


def check_macros(report, design, sizes, shapes, settings, core):
    # Macro masters by name and size
    instances = defaultdict(list)
    for name, component in design.components.items():
        if component["master"] in shapes or component["master"] not in sizes:
            instances[component["master"]].append(name)
    for master, names in sorted(instances.items()):
        if master not in sizes:
            report.check(False, f"{master}: {len(names)} placed, first {names[0]}, and no LEF describes it")
            continue
        report.check(master in MACROS, f"{master}: {len(names)} placed" + ("" if master in MACROS else f", first {names[0]}, where only {' and '.join(MACROS)} are expected"))
        withdrawn = master == WITHDRAWN or WITHDRAWN_SHAPE in shapes[master]
        report.check(bool(shapes[master]) and not withdrawn, f"{master} is {describe(shapes[master])} (the withdrawn {WITHDRAWN} is {describe({WITHDRAWN_SHAPE})})")

    halo = float(settings["macro_halo"])
    banks = {}
    payload = {}
    for name, component in design.components.items():
        master = component["master"]
        if master not in MACROS:
            continue
        bank = re.match(r"u_tile_regfile\.u_sram_(\d)\.u_macro$", name)
        queue = re.match(r"u_payload_queue\.u_sram_(\d)\.u_macro$", name)
        if master == "fakeram_256x64" and bank:
            banks[int(bank.group(1))] = component
        elif master == "fakeregfile_64x64" and queue:
            payload[int(queue.group(1))] = component
        else:
            report.check(False, f"{name} ({master}) is no known macro")
            continue
        report.check(component["halo"] is not None and min(component["halo"]) >= halo - 1e-6, f"{name} keep-out {component['halo']} um")
    report.check(sorted(banks) == list(range(8)) and sorted(payload) == list(range(4)), f"{len(banks)} tile bank and {len(payload)} payload macros")
    if len(banks) != 8 or len(payload) != 4:
        return

    # Bank pairs face each other: 2b mirrored (FN), 2b+1 upright (N)
    width = sizes["fakeram_256x64"][0]
    for index, component in sorted(banks.items()):
        want = "FN" if index % 2 == 0 else "N"
        report.check(component["place"][2] == want, f"tile bank macro {index} orientation {component['place'][2]} (want {want})")
    for bank in range(4):
        left, right = banks[2 * bank]["place"], banks[2 * bank + 1]["place"]
        channel = right[0] - (left[0] + width)
        report.check(abs(left[1] - right[1]) < 1e-6 and 5.0 <= channel <= 9.0, f"bank {bank} pair channel {channel:.2f} um")
    north = [banks[i]["place"][1] for i in range(4)]
    south = [banks[i]["place"][1] for i in range(4, 8)]
    west = [banks[i]["place"][0] for i in (0, 1, 4, 5)]
    east = [banks[i]["place"][0] for i in (2, 3, 6, 7)]
    report.check(min(north) > max(south) and min(east) > max(west), "tile banks form a 2 x 2 array of pairs, banks 0 and 1 to the north")

    # Bank columns back to back, at least two keep-outs apart
    for west_index, east_index in ((1, 2), (5, 6)):
        gap = banks[east_index]["place"][0] - (banks[west_index]["place"][0] + width)
        report.check(gap >= 2 * halo - 1e-6, f"bank columns {gap:.3f} um apart between macros {west_index} and {east_index} (at least {2 * halo:.1f})")

    # Payload macros in the west band, pins facing east
    band_west = core[0] + float(settings["pass_channel_west"])
    for index, component in sorted(payload.items()):
        place = component["place"]
        report.check(place[2] == "FN" and place[0] + sizes["fakeregfile_64x64"][0] <= band_west, f"payload macro {index} orientation {place[2]} at x {place[0]:.2f} um")


def check_pins(report, design, settings, core):
    die_x0, die_y0, die_x1, die_y1 = design.die
    sides = defaultdict(list)
    for name, pin in design.pins.items():
        if pin["place"] is None:
            if name not in ("VDD", "VSS"):
                report.check(False, f"pin {name} is not placed")
            continue
        if name in ("VDD", "VSS"):
            continue
        x, y = pin["place"]
        side = "west" if abs(x - die_x0) < 0.5 else "east" if abs(x - die_x1) < 0.5 else "south" if abs(y - die_y0) < 0.5 else "north" if abs(y - die_y1) < 0.5 else "inside"
        if name.startswith(EAST):
            want = "east"
        elif name.startswith("pass_in_"):
            want = "south"
        elif name.startswith("pass_out_"):
            want = "north"
        elif name.startswith(WEST):
            want = "west"
        else:
            want = "unknown"
        sides[(want, side == want)].append(name)
    for (want, ok), names in sorted(sides.items()):
        report.check(ok, f"{len(names)} pins {'on' if ok else 'off'} the {want} edge" + ("" if ok else f", first {names[0]}"))

    # Pass-through bits opposite each other inside the channel, on M5 and M7
    channel_x0 = core[0] + float(settings["pass_channel_west"])
    channel_x1 = channel_x0 + float(settings["pass_channel_width"])
    layers = set(settings["pin_layers_north_south"].split())
    apart = [
        name
        for name, pin in design.pins.items()
        if name.startswith("pass_in_")
        and (
            design.pins.get(name.replace("pass_in_", "pass_out_"), {}).get("place", (None,))[0] != pin["place"][0]
            or not channel_x0 <= pin["place"][0] <= channel_x1
            or pin["layer"] not in layers
        )
    ]
    report.check(not apart, f"pass-through pins opposite in bit order inside x {channel_x0:.1f} to {channel_x1:.1f} um on {sorted(layers)}" + (f", first miss {apart[0]}" if apart else ""))


def check_layers(report, design, settings):
    def levels(text):
        low, high = text.split("-")
        return int(low[1:]), int(high[1:])

    low, high = levels(settings["signal_layers"])
    report.check(1 <= low and high <= 7 and settings["top_signal_layer"] == "M7", f"signal routing layers {settings['signal_layers']} within M1 to M7")
    clock_low, clock_high = levels(settings["clock_layers"])
    report.check(1 <= clock_low and clock_high <= 7, f"clock routing layers {settings['clock_layers']} within M1 to M7")
    report.check(settings["top_supply_layer"] == "M9" and set(settings["supply_pin_layers"].split()) == {"M8", "M9"}, "supply pins on M8 and M9")
    above = [name for name, pin in design.pins.items() if name not in ("VDD", "VSS") and pin["layer"] and int(pin["layer"][1:]) > 7]
    report.check(not above, f"no signal pin above M7" + (f", first {above[0]}" if above else ""))
    report.check({"M8", "M9"} <= design.special_layers, f"supply straps on {sorted(design.special_layers)}")


def check_port_buffers(report, design, settings):
    buffer = settings["port_buffer"]
    reach = float(settings["port_buffer_reach"])
    inputs = [name for name, pin in design.pins.items() if pin["direction"] == "INPUT" and pin["place"] is not None]
    if not inputs:
        raise Unreadable("no placed input pins")
    misses = []
    farthest = 0.0
    checked = 0
    unused = 0
    for name in inputs:
        plain = name.replace("\\", "")
        if plain in CLOCK_PORTS:
            continue
        loads = [member for member in design.nets.get(design.pins[name]["net"], []) if member[0] != "PIN"]
        if not loads:
            unused += 1
            continue
        checked += 1
        if len(loads) != 1 or design.components[loads[0][0]]["master"] != buffer:
            misses.append(f"{plain} drives {len(loads)} pins, first {loads[0][0] if loads else None}")
            continue
        x, y = design.pins[name]["place"]
        cell_x, cell_y, _ = design.components[loads[0][0]]["place"]
        distance = abs(cell_x - x) + abs(cell_y - y)
        farthest = max(farthest, distance)
        if distance > reach:
            misses.append(f"{plain} buffer {distance:.1f} um from the pin")
    report.check(not misses, f"{checked} data inputs each drive one {buffer} alone, at most {farthest:.1f} um from the pin (limit {reach:g}), {unused} unused"
                 + (f"; {len(misses)} misses, first {misses[0]}" if misses else ""))


def check_chains(report, design, settings):
    flops = {name for name, component in design.components.items() if component["master"].startswith("SDFH")}
    others = [name for name, component in design.components.items() if re.match(r"(DFF|DHL|DLL)", component["master"])]
    report.check(not others, f"every flop has scan ({len(flops)} scan flops)" + (f", first plain {others[0]}" if others else ""))

    loads = defaultdict(list)
    for net, members in design.nets.items():
        for instance, pin in members:
            loads[net].append((instance, pin))

    def clock_of(flop):
        net = design.net_of.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            for instance, pin in loads[net]:
                if instance == "PIN" and pin in CLOCK_PORTS:
                    return pin
            driver = next(((i, p) for i, p in loads[net] if i != "PIN" and p in ("GCLK", "Y")), None)
            if driver is None:
                return None
            net = design.net_of.get((driver[0], "CLK" if driver[1] == "GCLK" else "A"))
        return None

    def successors(net):
        found = []
        for instance, pin in loads.get(net, []):
            if instance == "PIN":
                found.append(("port", pin))
            elif pin == "SI":
                found.append(("flop", instance))
            elif pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", design.components[instance]["master"]):
                found.extend(successors(design.net_of.get((instance, "Y"))))
        return found

    chains = int(settings["scan_chains_core"]) + int(settings["scan_chains_fabric"])
    seen = set()
    for index in range(chains):
        port = design.pins.get(f"scan_in[{index}]") or design.pins.get(f"scan_in\\[{index}\\]")
        net = port["net"] if port else None
        members = []
        end = None
        while net is not None and len(members) <= len(flops):
            following = [item for item in successors(net) if item[0] == "flop" or item[1].startswith("scan_out")]
            if len(following) != 1:
                break
            kind, name = following[0]
            if kind == "port":
                end = name
                break
            members.append(name)
            net = design.net_of.get((name, "QN"))
        domains = {clock_of(flop) for flop in members}
        complete = end is not None and end.replace("\\", "") == f"scan_out[{index}]" and members
        report.check(bool(complete), f"chain {index}: {len(members)} flops from scan_in[{index}] to {end}")
        report.check(len(domains) == 1 and None not in domains, f"chain {index} within one domain {sorted(map(str, domains))}")
        if members:
            report.check(".first_stage" not in members[-1], f"chain {index} ends on {members[-1]}, no synchronizer first stage")
        seen.update(members)
    report.check(seen == flops, f"chains hold {len(seen)} of {len(flops)} scan flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_settings(args.settings)
        sizes = read_lef_sizes(args.lef)
        shapes = memory_shapes(read_lef_macros([Path(path) for path in args.lef]), {})
        print(f"check_layout: reading {args.floorplan}")
        floorplan = Def(args.floorplan)
        core = check_floorplan(report, floorplan, sizes, settings)
        print(f"check_layout: reading {args.placed}")
        placed = Def(args.placed)
        check_macros(report, placed, sizes, shapes, settings, core)
        check_pins(report, placed, settings, core)
        check_layers(report, placed, settings)
        check_port_buffers(report, placed, settings)
        check_chains(report, placed, settings)
    except (Unreadable, OSError, KeyError, ValueError, AttributeError) as error:
        report.check(False, f"cannot read the layout or settings: {type(error).__name__}: {error}")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
