#!/usr/bin/env python3
"""Abstract check against the final DEF"""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
PIN_LAYERS = ["M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TOLERANCE = 0.0005
# An obstruction counts as wide metal in this kit (USEMINSPACING OBS OFF), and wide metal on M4 to M7 needs 0.072 um
# to any wire, so only the block's own metal may stand that close to a pin.
PIN_CLEARANCE = 0.072
BUCKET = 5.0


class Unreadable(Exception):
    pass


def read_lef(path: Path, top: str) -> dict:
    text = path.read_text()
    macro = re.search(rf"^MACRO\s+{re.escape(top)}\s*\n(.*?)^END\s+{re.escape(top)}\s*$", text, re.DOTALL | re.MULTILINE)
    if not macro:
        raise Unreadable(f"no MACRO {top}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.MULTILINE)
    if not size:
        raise Unreadable("no SIZE")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.DOTALL | re.MULTILINE):
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", pin_body)
        use = re.search(r"USE\s+(\w+)\s*;", pin_body)
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "rects": rects_by_layer(pin_body),
        }
    declared = len(re.findall(r"^\s*PIN\s+\S+\s*$", body, re.MULTILINE))
    if declared != len(pins):
        raise Unreadable(f"{declared} PIN statements, {len(pins)} of them closed by their END")
    obstructions = defaultdict(list)
    for section in re.findall(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.DOTALL | re.MULTILINE):
        for layer, rects in rects_by_layer(section).items():
            obstructions[layer] += rects
    symmetry = re.findall(r"^\s*SYMMETRY\s+([^;]*);", body, re.MULTILINE)
    return {"size": (float(size.group(1)), float(size.group(2))), "pins": pins, "obstructions": obstructions,
            "symmetry": [value.strip() for value in symmetry]}


def rects_by_layer(section: str) -> dict:
    rects = defaultdict(list)
    layer = None
    for line in section.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            if layer is None:
                raise Unreadable(f"shape before any LAYER: {line.strip()}")
            values = [float(word) for word in words[1:] if word != "MASK"]
            if len(values) != 4:
                raise Unreadable(f"unparsed shape: {line.strip()}")
            x0, y0, x1, y1 = values
            rects[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif words[:1] == ["POLYGON"]:
            raise Unreadable(f"polygon shapes are not handled: {line.strip()}")
    return rects


def read_tech(path: Path) -> tuple[dict, dict]:
    """Default wire widths and fixed vias of the technology LEF, in um"""
    text = path.read_text()
    widths = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.DOTALL | re.MULTILINE):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.MULTILINE):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.MULTILINE)
            if not width:
                raise Unreadable(f"technology LEF: no WIDTH for {name}")
            widths[name] = float(width.group(1))
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1\s*$", text, re.DOTALL | re.MULTILINE):
        vias[name] = [(layer, rect) for layer, rects in rects_by_layer(body).items() for rect in rects]
    return widths, vias


def read_def(path: Path, widths: dict, tech_vias: dict, layers: set) -> dict:
    """Die, pins, net uses and the metal of the named layers, by net, in um"""
    text = path.read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.MULTILINE)
    pin_section = section_of(text, "PINS")
    net_section = section_of(text, "NETS")
    if not (units and die and pin_section is not None and net_section is not None):
        raise Unreadable("no UNITS, rectangular DIEAREA, PINS or NETS")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    metal = defaultdict(list)

    pins = {}
    for statement in pin_section.split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.DOTALL)
        if not found:
            continue
        name, net, rest = found.groups()
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", rest)
        use = re.search(r"\+\s*USE\s+(\w+)", rest)
        pins[name] = {"net": net, "direction": direction.group(1) if direction else None,
                      "use": use.group(1) if use else "SIGNAL"}
        for port in re.split(r"\+\s*PORT\b", rest)[1:] or [rest]:
            place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            shapes = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+\S+\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if not shapes:
                continue
            if not place or place.group(3) != "N":
                raise Unreadable(f"pin {name} is not placed in orientation N")
            px, py = int(place.group(1)), int(place.group(2))
            for layer, *corners in shapes:
                if layer in layers:
                    ax, ay, bx, by = (int(value) for value in corners)
                    metal[layer].append((net, ((px + ax) / scale, (py + ay) / scale, (px + bx) / scale, (py + by) / scale)))

    vias = dict(tech_vias)
    vias.update(read_def_vias(section_of(text, "VIAS") or "", scale))
    rules = read_nondefault_rules(section_of(text, "NONDEFAULTRULES") or "", scale)

    uses = {}
    special = section_of(text, "SPECIALNETS") or ""
    for statement, is_special in [(item, True) for item in special.split(";")] + [(item, False) for item in net_section.split(";")]:
        found = re.match(r"\s*-\s+(\S+)", statement)
        if not found:
            continue
        net = found.group(1)
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        if not is_special:
            uses[net] = use.group(1) if use else "SIGNAL"
        rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", statement)
        net_widths = dict(widths, **rules.get(rule.group(1), {})) if rule else widths
        for layer, rect in route_shapes(statement, is_special, net_widths, vias, scale):
            if layer in layers:
                metal[layer].append((net, rect))
    # Count from the die's lower left corner, as the abstract does
    if (x0, y0) != (0, 0):
        metal = {layer: [(net, (a - x0, b - y0, c - x0, d - y0)) for net, (a, b, c, d) in shapes]
                 for layer, shapes in metal.items()}
    return {"die": (0.0, 0.0, x1 - x0, y1 - y0), "pins": pins, "uses": uses, "metal": metal}


def section_of(text: str, name: str) -> str | None:
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\s*$", text, re.DOTALL | re.MULTILINE)
    return found.group(1) if found else None


def read_def_vias(section: str, scale: int) -> dict:
    vias = {}
    for statement in section.split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", statement, re.DOTALL)
        if not found:
            continue
        name, rest = found.groups()
        rects = [(layer, tuple(int(value) / scale for value in corners))
                 for layer, *corners in re.findall(r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)]
        if "VIARULE" in rest:
            numbers = {key: [int(value) for value in re.search(rf"\+\s*{key}\s+([-\d\s]+)", rest).group(1).split()]
                       for key in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL")}
            bottom, _, top = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", rest).groups()
            origin = re.search(r"\+\s*ORIGIN\s+(-?\d+)\s+(-?\d+)", rest)
            offset = re.search(r"\+\s*OFFSET\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", rest)
            if re.search(r"\+\s*PATTERN\b", rest):
                raise Unreadable(f"via {name}: cut patterns are not handled")
            rows, columns = numbers["ROWCOL"]
            width = columns * numbers["CUTSIZE"][0] + (columns - 1) * numbers["CUTSPACING"][0]
            height = rows * numbers["CUTSIZE"][1] + (rows - 1) * numbers["CUTSPACING"][1]
            ox, oy = (int(origin.group(1)), int(origin.group(2))) if origin else (0, 0)
            shifts = [int(value) for value in offset.groups()] if offset else [0, 0, 0, 0]
            enclosure = numbers["ENCLOSURE"]
            for layer, ex, ey, sx, sy in ((bottom, enclosure[0], enclosure[1], shifts[0], shifts[1]),
                                          (top, enclosure[2], enclosure[3], shifts[2], shifts[3])):
                rects.append((layer, ((ox + sx - width / 2 - ex) / scale, (oy + sy - height / 2 - ey) / scale,
                                      (ox + sx + width / 2 + ex) / scale, (oy + sy + height / 2 + ey) / scale)))
        vias[name] = [(layer, (min(a, c), min(b, d), max(a, c), max(b, d))) for layer, (a, b, c, d) in rects]
    return vias


def read_nondefault_rules(section: str, scale: int) -> dict:
    rules = {}
    for statement in section.split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", statement, re.DOTALL)
        if found:
            rules[found.group(1)] = {layer: int(width) / scale
                                     for layer, width in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", found.group(2))}
    return rules


ROUTE_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def route_shapes(statement: str, is_special: bool, widths: dict, vias: dict, scale: int):
    """Rectangles of one net's routing, as (layer, rect) in um"""
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    index = 0
    routing = False
    layer = None
    width = 0.0
    previous = None

    def start_path(at: int) -> int:
        nonlocal layer, width, previous
        layer = tokens[at]
        width = widths.get(layer, 0.0)
        previous = None
        at += 1
        if is_special and at < len(tokens) and tokens[at].isdigit():
            width = int(tokens[at]) / scale
            at += 1
        return at

    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            if keyword in ROUTE_KEYWORDS:
                routing = True
                index = start_path(index + 2)
            elif routing and keyword in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif is_special and keyword in ("RECT", "POLYGON", "VIA"):
                raise Unreadable(f"special wiring by + {keyword} is not handled")
            else:
                routing = False
                index += 2
            continue
        if not routing:
            index += 1
            continue
        if token == "NEW":
            index = start_path(index + 1)
        elif token == "TAPER":
            width = widths.get(layer, 0.0)
            index += 1
        elif token == "MASK":
            index += 2
        elif token == "(":
            closing = tokens.index(")", index)
            values = tokens[index + 1:closing]
            x, y = point_of(values[:2], previous, scale)
            extension = int(values[2]) / scale if len(values) > 2 else (0.0 if is_special else width / 2)
            if previous is not None:
                yield layer, segment(previous, (x, y, extension), width)
            previous = (x, y, extension)
            index = closing + 1
        elif token == "VIRTUAL":
            x, y = point_of(tokens[index + 2:index + 4], previous, scale)
            previous = (x, y, 0.0 if is_special else width / 2)
            index += 5
        elif token == "RECT":
            a, b, c, d = (int(value) / scale for value in tokens[index + 2:index + 6])
            yield layer, (previous[0] + min(a, c), previous[1] + min(b, d), previous[0] + max(a, c), previous[1] + max(b, d))
            index += 7
        elif token in vias:
            for via_layer, (a, b, c, d) in vias[token]:
                yield via_layer, (previous[0] + a, previous[1] + b, previous[0] + c, previous[1] + d)
            metals = sorted({via_layer for via_layer, _ in vias[token] if via_layer in widths and via_layer != layer})
            if len(metals) == 1:
                layer = metals[0]
                width = widths[layer]
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                if tokens[index] != "N":
                    raise Unreadable(f"via {token} turned {tokens[index]} is not handled")
                index += 1
        else:
            raise Unreadable(f"unparsed routing token {token!r} in {' '.join(tokens[max(0, index - 6):index + 6])}")


def point_of(values: list, previous, scale: int) -> tuple[float, float]:
    x = previous[0] if values[0] == "*" else int(values[0]) / scale
    y = previous[1] if values[1] == "*" else int(values[1]) / scale
    return x, y


def segment(start: tuple, end: tuple, width: float) -> tuple:
    (x0, y0, e0), (x1, y1, e1) = start, end
    half = width / 2
    if y0 == y1:
        low, high = (x0 - e0, x1 + e1) if x0 <= x1 else (x1 - e1, x0 + e0)
        return (low, y0 - half, high, y0 + half)
    if x0 == x1:
        low, high = (y0 - e0, y1 + e1) if y0 <= y1 else (y1 - e1, y0 + e0)
        return (x0 - half, low, x0 + half, high)
    raise Unreadable(f"diagonal wire from {start[:2]} to {end[:2]}")


class RectIndex:
    """Rectangles found by the grid buckets they touch"""

    def __init__(self, rects):
        self.rects = list(rects)
        self.buckets = defaultdict(list)
        for number, rect in enumerate(self.rects):
            for key in self.keys(rect):
                self.buckets[key].append(number)

    @staticmethod
    def keys(rect):
        x0, y0, x1, y1 = rect
        for column in range(int(x0 // BUCKET), int(x1 // BUCKET) + 1):
            for row in range(int(y0 // BUCKET), int(y1 // BUCKET) + 1):
                yield column, row

    def overlapping(self, rect):
        found = {number for key in self.keys(rect) for number in self.buckets.get(key, ())}
        return [self.rects[number] for number in sorted(found) if overlap(self.rects[number], rect)]


def overlap(a, b) -> bool:
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def uncovered(rect, index: RectIndex) -> list:
    """Parts of rect that no rectangle of the index covers"""
    pieces = [rect]
    for cutter in index.overlapping(rect):
        remaining = []
        for piece in pieces:
            if not overlap(piece, cutter):
                remaining.append(piece)
                continue
            x0, y0, x1, y1 = piece
            cx0, cy0, cx1, cy1 = cutter
            if x0 < cx0:
                remaining.append((x0, y0, cx0, y1))
            if cx1 < x1:
                remaining.append((cx1, y0, x1, y1))
            middle_x0, middle_x1 = max(x0, cx0), min(x1, cx1)
            if y0 < cy0:
                remaining.append((middle_x0, y0, middle_x1, cy0))
            if cy1 < y1:
                remaining.append((middle_x0, cy1, middle_x1, y1))
        pieces = [piece for piece in remaining if piece[2] - piece[0] > TOLERANCE and piece[3] - piece[1] > TOLERANCE]
        if not pieces:
            break
    return pieces


def on_edge(rect, outline) -> bool:
    return (abs(rect[0] - outline[0]) < TOLERANCE or abs(rect[1] - outline[1]) < TOLERANCE
            or abs(rect[2] - outline[2]) < TOLERANCE or abs(rect[3] - outline[3]) < TOLERANCE)


def grow(rect, amount, outline) -> tuple:
    return clip((rect[0] - amount, rect[1] - amount, rect[2] + amount, rect[3] + amount), outline)


def clip(a, b) -> tuple:
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech-lef", type=Path, default=Path(os.environ["TECH_LEF"]) if os.environ.get("TECH_LEF") else None,
                        help="technology LEF, by default $TECH_LEF")
    args = parser.parse_args()

    print(f"abstract: {args.lef} against {args.def_file}")
    try:
        if args.tech_lef is None:
            raise Unreadable("no technology LEF (give --tech-lef or set TECH_LEF)")
        abstract = read_lef(args.lef, args.top)
        widths, tech_vias = read_tech(args.tech_lef)
        print("abstract: reading the DEF's pins and the metal of M4 to M9")
        design = read_def(args.def_file, widths, tech_vias, set(PIN_LAYERS + SUPPLY_LAYERS))
    except (OSError, Unreadable, AttributeError, ValueError, IndexError) as error:
        print(f"FAIL abstract: cannot read ({type(error).__name__}: {error})")
        print("0 passed, 1 failed")
        return 1
    lef_size, lef_pins, obstructions = abstract["size"], abstract["pins"], abstract["obstructions"]
    die = design["die"]
    die_size = (die[2] - die[0], die[3] - die[1])
    def_pins = design["pins"]

    results = []

    def check(passed: bool, text: str) -> None:
        results.append(passed)
        print(f"{'ok  ' if passed else 'FAIL'} {text}")

    # Outline
    check(all(abs(a - b) < TOLERANCE for a, b in zip(lef_size, die_size)),
          f"outline {lef_size[0]} x {lef_size[1]} um, die {die_size[0]} x {die_size[1]} um")

    # Orientation R0 only
    check(not abstract["symmetry"],
          "orientation: " + (f"SYMMETRY {abstract['symmetry'][0]} allows more than R0" if abstract["symmetry"]
                             else "no SYMMETRY, so R0 only"))

    # Signal pins, each with a direction and a shape on a signal layer
    signals = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(signals) - set(lef_pins))
    extra = sorted(name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND") and name not in signals)
    check(not missing and not extra,
          f"signal pins: {len(signals)} in the DEF, {len(missing)} missing from the abstract, {len(extra)} not in the DEF"
          + (f" (first: {(missing + extra)[0]})" if missing or extra else ""))
    wrong = []
    for name in sorted(set(signals) & set(lef_pins)):
        pin = lef_pins[name]
        layers = set(pin["rects"])
        if pin["direction"] != signals[name]["direction"] or not layers or not layers <= set(SIGNAL_LAYERS):
            wrong.append(f"{name} ({pin['direction']}, {' '.join(sorted(layers)) or 'no shape'})")
    check(not wrong, f"signal pins with the DEF's direction and shapes on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}: "
          + (f"{len(wrong)} do not, first {wrong[0]}" if wrong else "all"))

    # Clock pins, the ports of the DEF's clock nets
    clocks = sorted(name for name, pin in signals.items() if design["uses"].get(pin["net"]) == "CLOCK")
    marked = sorted(name for name, pin in lef_pins.items() if pin["use"] == "CLOCK")
    check(clocks and clocks == marked,
          f"clock pins: {' '.join(clocks) or 'none'} in the DEF, USE CLOCK on {' '.join(marked) or 'none'}")

    # Supply pins on the top two layers
    for name, use in SUPPLIES.items():
        pin = lef_pins.get(name)
        if pin is None:
            check(False, f"supply pin {name}: missing")
            continue
        absent = [layer for layer in SUPPLY_LAYERS if not pin["rects"].get(layer)]
        check(pin["use"] == use and not absent,
              f"supply pin {name}: USE {pin['use']}, "
              + ", ".join(f"{len(pin['rects'].get(layer, []))} shapes on {layer}" for layer in SUPPLY_LAYERS))

    # Obstructions on every signal layer
    bare = [layer for layer in SIGNAL_LAYERS if not obstructions.get(layer)]
    check(not bare, f"obstructions on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}: "
          + (f"none on {' '.join(bare)}" if bare else "present on each"))

    # Each signal pin at the die edge, with no obstruction on it
    indexes = {layer: RectIndex(obstructions.get(layer, [])) for layer in PIN_LAYERS + SUPPLY_LAYERS}
    outline = (0.0, 0.0) + lef_size
    edge_shapes = {}
    away, covered = [], []
    for name in sorted(set(signals) & set(lef_pins)):
        shapes = [(layer, rect) for layer, rects in lef_pins[name]["rects"].items() for rect in rects]
        edge_shapes[name] = [(layer, rect) for layer, rect in shapes if on_edge(rect, outline)]
        if not edge_shapes[name]:
            away.append(name)
        if any(layer not in indexes or indexes[layer].overlapping(rect) for layer, rect in shapes):
            covered.append(name)
    check(not away, "signal pins with a shape on the die edge: " + (f"{len(away)} without, first {away[0]}" if away else "all"))
    check(not covered, "signal pins free of obstructions on their layer: "
          + (f"{len(covered)} are not, first {covered[0]}" if covered else "all"))

    # Near each pin, obstructions only where the block has metal
    # The block's own spacing then holds for a chip wire that lands on the pin along its track.
    metal_indexes = {layer: RectIndex(rect for _, rect in design["metal"][layer]) for layer in PIN_LAYERS}
    crowded = []
    for name, shapes in sorted(edge_shapes.items()):
        for layer, rect in shapes:
            near = grow(rect, PIN_CLEARANCE, outline)
            if layer in metal_indexes and any(uncovered(clip(obstruction, near), metal_indexes[layer])
                                              for obstruction in indexes[layer].overlapping(near)):
                crowded.append(f"{name} on {layer}")
    check(not crowded, f"signal pins with no obstruction within {PIN_CLEARANCE} um but the block's own metal: "
          + (f"{len(crowded)} have one, first {crowded[0]}" if crowded else "all"))

    # Every shape of the block's metal under an obstruction or a pin of its own net
    own_pins = defaultdict(list)
    for name, pin in lef_pins.items():
        net = def_pins.get(name, {}).get("net", name)
        for layer, rects in pin["rects"].items():
            own_pins[(net, layer)] += rects
    for layer in PIN_LAYERS + SUPPLY_LAYERS:
        own_indexes = {}
        bare = []
        for net, rect in design["metal"][layer]:
            parts = uncovered(rect, indexes[layer])
            if not parts:
                continue
            if net not in own_indexes:
                own_indexes[net] = RectIndex(own_pins.get((net, layer), []))
            if any(uncovered(part, own_indexes[net]) for part in parts):
                bare.append(f"{net} at ({rect[0]:.3f}, {rect[1]:.3f})")
        check(not bare, f"{layer} metal: {len(design['metal'][layer])} shapes in the DEF, "
              + (f"{len(bare)} not under an obstruction or a pin of their net, first {bare[0]}" if bare
                 else "each under an obstruction or a pin of its net"))

    # Obstructions of M8 and M9 only on the DEF's metal, so that the chip can route between the straps
    for layer in SUPPLY_LAYERS:
        metal = RectIndex(rect for _, rect in design["metal"][layer])
        empty = [rect for rect in obstructions.get(layer, []) if uncovered(rect, metal)]
        check(not empty, f"{layer} obstructions: {len(obstructions.get(layer, []))}, "
              + (f"{len(empty)} cover area without metal in the DEF, first {empty[0]}" if empty
                 else "each on the DEF's metal"))

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
