#!/usr/bin/env python3
"""Supply drop by layer along the strongest current path from the worst instance to a feed point"""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path


class Unreadable(Exception):
    pass


def read_ohms_and_sources(path):
    text = Path(path).read_text()
    ohms = re.search(r"set ::so::ohms \[list ([^\]]*)\]", text)
    sources = re.findall(r'\[list "(M\d+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', text)
    if not ohms or not sources:
        raise Unreadable(f"{path} gives no layer resistances or no sources")
    values = re.findall(r'"(\w+)" "([\d.eE+-]+)"', ohms.group(1))
    return {layer: float(value) for layer, value in values}, [(layer, *map(int, box)) for layer, *box in sources]


def read_def(path, net):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not vias or not special:
        raise Unreadable(f"{path} has no units, VIAS or SPECIALNETS section")
    dbu = int(units.group(1))
    cuts = {}
    for entry in vias.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        rowcol = re.search(r"ROWCOL (\d+) (\d+)", entry)
        cut_layer = re.search(r"LAYERS \S+ (V\d) \S+", entry)
        if rowcol and cut_layer:
            cuts[name.group(1)] = (cut_layer.group(1), int(rowcol.group(1)) * int(rowcol.group(2)))
        else:
            rects = re.findall(r"RECT (V\d) ", entry)
            if rects:
                cuts[name.group(1)] = (rects[0], len(rects))
    body = re.search(rf"^\s*-\s+{re.escape(net)}\s(.*?)(?=^\s*-\s|\Z)", special.group(1), re.M | re.S)
    if not body:
        raise Unreadable(f"{path} has no special net {net}")
    stripes = defaultdict(list)
    via_cuts = {}
    for layer, width, x0, y0, rest in re.findall(
        r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \)(.*?)(?=NEW|;|\Z)", body.group(1), re.S
    ):
        end = re.match(r"\s*\( (\S+) (\S+) \)", rest)
        via = re.match(r"\s*(\S+)", rest)
        x0, y0 = int(x0) / dbu, int(y0) / dbu
        if end:
            x1 = x0 if end.group(1) == "*" else int(end.group(1)) / dbu
            y1 = y0 if end.group(2) == "*" else int(end.group(2)) / dbu
            stripes[layer].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1), int(width) / dbu))
        elif via and via.group(1) in cuts:
            cut_layer, count = cuts[via.group(1)]
            via_cuts[(cut_layer, round(x0, 3), round(y0, 3))] = count
    if not stripes:
        raise Unreadable(f"{path}: no stripes of {net}")
    return stripes, via_cuts


def width_of(stripes, layer, a, b, fallback):
    for x0, y0, x1, y1, width in stripes.get(layer, []):
        half = width / 2
        if all(x0 - half - 1e-3 <= x <= x1 + half + 1e-3 and y0 - half - 1e-3 <= y <= y1 + half + 1e-3 for x, y in (a, b)):
            return width
    if layer in fallback:
        return fallback[layer]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", required=True, help="sign-off's ir folder")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the same layout")
    parser.add_argument("--net", required=True)
    parser.add_argument("--instance", help="instance to start from; default the one of least voltage")
    parser.add_argument("--pin-width", action="append", default=[], help="LAYER=WIDTH of macro pin bars outside the DEF")
    args = parser.parse_args()

    try:
        ohms, sources = read_ohms_and_sources(Path(args.ir) / f"{args.net}.tcl")
        stripes, via_cuts = read_def(args.def_file, args.net)
        fallback = {item.split("=")[0]: float(item.split("=")[1]) for item in args.pin_width}
        with open(Path(args.ir) / f"{args.net}.voltage.csv") as handle:
            rows = list(csv.DictReader(handle))
        if not rows:
            raise Unreadable("empty voltage file")
        supply = max(float(row["Voltage"]) for row in rows)
        if args.instance:
            rows = [row for row in rows if row["Instance"] == args.instance]
            if not rows:
                raise Unreadable(f"{args.instance} is not in the voltage file")
        worst = min(rows, key=lambda row: float(row["Voltage"]) if supply > 0.1 else -float(row["Voltage"]))
        drop = abs(supply - float(worst["Voltage"])) if supply > 0.1 else float(worst["Voltage"])
        start = (float(worst["X location"]), float(worst["Y location"]))

        edges = defaultdict(list)
        with open(Path(args.ir) / f"{args.net}.current.csv") as handle:
            for row in csv.reader(handle):
                if row[0].startswith("Node0"):
                    continue
                a = (row[0], float(row[1]), float(row[2]))
                b = (row[3], float(row[4]), float(row[5]))
                current = abs(float(row[6]))
                edges[a].append((current, b))
                edges[b].append((current, a))
        if not edges:
            raise Unreadable("empty current file")
    except (Unreadable, OSError, KeyError, ValueError, IndexError) as error:
        print(f"ir path: FAIL cannot read the inputs: {type(error).__name__}: {error}")
        return 1

    dbu_sources = [(layer, x0 / 1000, y0 / 1000, x1 / 1000, y1 / 1000) for layer, x0, y0, x1, y1 in sources]

    def at_source(node):
        return any(node[0] == layer and x0 <= node[1] <= x1 and y0 <= node[2] <= y1 for layer, x0, y0, x1, y1 in dbu_sources)

    lowest = min((node for node in edges), key=lambda node: (abs(node[1] - start[0]) + abs(node[2] - start[1]), node[0]))
    print(f"ir path: {args.net} drop {1000 * drop:.2f} mV at {worst['Instance']} ({start[0]:.3f}, {start[1]:.3f}); "
          f"starting from node {lowest}")

    by_layer = defaultdict(float)
    unknown = []
    node = lowest
    seen = {node}
    steps = 0
    while not at_source(node):
        choices = [(current, other) for current, other in edges[node] if other not in seen]
        if not choices or steps > 100000:
            print("ir path: FAIL the path ended before a feed point")
            return 1
        current, other = max(choices)
        if other[0] == node[0]:
            layer = node[0]
            width = width_of(stripes, layer, node[1:], other[1:], fallback)
            if width is None:
                unknown.append(layer)
                resistance = 0.0
            else:
                length = abs(other[1] - node[1]) + abs(other[2] - node[2])
                resistance = ohms[layer] * length / width
            by_layer[layer] += current * resistance
        else:
            low, high = sorted((node[0], other[0]), key=lambda name: int(name[1:]))
            cut = f"V{low[1:]}"
            near = [
                (abs(x - node[1]) + abs(y - node[2]), count)
                for (layer, x, y), count in via_cuts.items()
                if layer == cut and abs(x - node[1]) < 1.0 and abs(y - node[2]) < 1.0
            ]
            count = min(near)[1] if near else None
            if count is None:
                unknown.append(cut)
                resistance = 0.0
            else:
                resistance = ohms[cut] / count
            by_layer[f"{cut} ({low}-{high})"] += current * resistance
        seen.add(other)
        node = other
        steps += 1

    total = sum(by_layer.values())
    print(f"ir path: reached the feed point at {node} in {steps} steps")
    for layer, value in sorted(by_layer.items(), key=lambda item: -item[1]):
        print(f"ir path: {layer:12s} {1000 * value:6.2f} mV")
    print(f"ir path: sum {1000 * total:.2f} mV of the {1000 * drop:.2f} mV at the instance")
    if unknown:
        print(f"ir path: FAIL no width or cut count for {len(unknown)} steps, first on {unknown[0]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
