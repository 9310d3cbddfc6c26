#!/usr/bin/env python3
"""Abstract check against the final DEF"""

import argparse
import re
import sys
from pathlib import Path

SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TOLERANCE = 0.0005


class Unreadable(Exception):
    pass


def read_lef(path: Path, top: str) -> tuple[tuple[float, float], dict, dict]:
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
            "layers": shapes_by_layer(pin_body),
        }
    declared = len(re.findall(r"^\s*PIN\s+\S+\s*$", body, re.MULTILINE))
    if declared != len(pins):
        raise Unreadable(f"{declared} PIN statements, {len(pins)} of them closed by their END")
    obstructions = {}
    for section in re.findall(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", body, re.DOTALL | re.MULTILINE):
        for layer, count in shapes_by_layer(section).items():
            obstructions[layer] = obstructions.get(layer, 0) + count
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def shapes_by_layer(section: str) -> dict:
    counts = {}
    layer = None
    for line in section.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] in (["RECT"], ["POLYGON"]):
            if layer is None:
                raise Unreadable(f"shape before any LAYER: {line.strip()}")
            counts[layer] = counts.get(layer, 0) + 1
    return counts


def read_def(path: Path) -> tuple[tuple[float, float], dict]:
    text = path.read_text()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.MULTILINE)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.DOTALL | re.MULTILINE)
    if not (units and die and section):
        raise Unreadable("no UNITS, rectangular DIEAREA or PINS")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    pins = {}
    for statement in section.group(1).split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)", statement, re.DOTALL)
        if not found:
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", found.group(2))
        use = re.search(r"\+\s*USE\s+(\w+)", found.group(2))
        pins[found.group(1)] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    return ((x1 - x0) / scale, (y1 - y0) / scale), pins


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    print(f"abstract: {args.lef} against {args.def_file}")
    try:
        lef_size, lef_pins, obstructions = read_lef(args.lef, args.top)
        die_size, def_pins = read_def(args.def_file)
    except (OSError, Unreadable) as error:
        print(f"FAIL abstract: cannot read ({error})")
        print("0 passed, 1 failed")
        return 1

    results = []

    def check(passed: bool, text: str) -> None:
        results.append(passed)
        print(f"{'ok  ' if passed else 'FAIL'} {text}")

    # Outline
    check(all(abs(a - b) < TOLERANCE for a, b in zip(lef_size, die_size)),
          f"outline {lef_size[0]} x {lef_size[1]} um, die {die_size[0]} x {die_size[1]} um")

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
        layers = set(pin["layers"])
        if pin["direction"] != signals[name]["direction"] or not layers or not layers <= set(SIGNAL_LAYERS):
            wrong.append(f"{name} ({pin['direction']}, {' '.join(sorted(layers)) or 'no shape'})")
    check(not wrong, f"signal pins with the DEF's direction and shapes on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}: "
          + (f"{len(wrong)} do not, first {wrong[0]}" if wrong else "all"))

    # Supply pins on the top two layers
    for name, use in SUPPLIES.items():
        pin = lef_pins.get(name)
        if pin is None:
            check(False, f"supply pin {name}: missing")
            continue
        absent = [layer for layer in SUPPLY_LAYERS if not pin["layers"].get(layer)]
        check(pin["use"] == use and not absent,
              f"supply pin {name}: USE {pin['use']}, "
              + ", ".join(f"{pin['layers'].get(layer, 0)} shapes on {layer}" for layer in SUPPLY_LAYERS))

    # Obstructions on every signal layer
    bare = [layer for layer in SIGNAL_LAYERS if not obstructions.get(layer)]
    check(not bare, f"obstructions on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}: "
          + (f"none on {' '.join(bare)}" if bare else "present on each"))

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
