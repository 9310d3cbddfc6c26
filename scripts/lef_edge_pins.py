#!/usr/bin/env python3
"""Pin rectangles at the die edge of an abstract against a reference abstract"""

import argparse
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def edge_rectangles(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise Unreadable(f"{path} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        layer = None
        rectangles = []
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) < 6:
                    raise Unreadable(f"{path}: pin {match.group(1)} has a rectangle without a layer: {line.strip()}")
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                if min(abs(x0), abs(y0), abs(x1 - width), abs(y1 - height)) < 1e-6:
                    rectangles.append((layer, x0, y0, x1, y1))
        pins[match.group(1)] = sorted(rectangles)
    if not pins:
        raise Unreadable(f"{path} has no PIN")
    return (width, height), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, type=Path, help="abstract to check")
    parser.add_argument("--reference", required=True, type=Path, help="abstract whose edge pins it must keep")
    args = parser.parse_args()
    try:
        size, pins = edge_rectangles(args.lef)
        reference_size, reference = edge_rectangles(args.reference)
    except (Unreadable, OSError) as error:
        print(f"FAIL edge pins: {error}")
        return 1

    # Compare outline and each pin's rectangles at the edge
    problems = []
    if size != reference_size:
        problems.append(f"size {size[0]} x {size[1]} um, reference {reference_size[0]} x {reference_size[1]} um")
    for name in sorted(set(pins) | set(reference)):
        if pins.get(name) != reference.get(name):
            problems.append(f"pin {name}: {pins.get(name)} against {reference.get(name)}")
    count = sum(len(rectangles) for rectangles in reference.values())
    for problem in problems[:20]:
        print(f"FAIL edge pins: {problem}")
    if problems:
        print(f"FAIL edge pins: {len(problems)} differences from {args.reference}")
        return 1
    print(f"ok   edge pins: {len(pins)} pins, {count} rectangles at the die edge equal those of {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
