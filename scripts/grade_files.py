#!/usr/bin/env python3
"""Write or check the files of each speed grade from constraints/grades.toml.

For each grade the script writes the functional and the shift constraints from the templates in
constraints/templates, and for a grade with a suffix its design file, a copy of design.json with the
core clock's period and target and the functional constraints of the grade. With --check it writes
nothing and fails where a committed file differs from what it would write, or where a grade's sign-off
configuration or its locked limits disagree with the grade's figures.
"""

import argparse
import copy
import json
import sys
import tomllib
from pathlib import Path

TOP = "tile_prescheduler"
MODES = ("func", "shift")


class GradeError(Exception):
    pass


def load_grades(path):
    with open(path, "rb") as handle:
        table = tomllib.load(handle)
    grades = table.get("grade")
    if not grades:
        raise GradeError(f"{path}: no [grade.NAME] table")
    keys = ("suffix", "core_mhz", "core_period_ps", "crossing_bound_ps", "half_period_ps", "config")
    for name, grade in grades.items():
        missing = [key for key in keys if key not in grade]
        if missing:
            raise GradeError(f"{path}: grade {name} lacks {', '.join(missing)}")
        if grade["half_period_ps"] * 2 != grade["core_period_ps"]:
            raise GradeError(f"{path}: grade {name}: half_period_ps is not half of core_period_ps")
    return grades


def sdc_path(grade, mode):
    return f"constraints/{TOP}{grade['suffix']}.{mode}.sdc"


def design_path(grade):
    return f"design{grade['suffix']}.json"


def render_sdc(root, name, grade, mode):
    template = f"constraints/templates/{mode}.sdc.in"
    text = (root / template).read_text()
    header = (f"# Written by scripts/grade_files.py from constraints/grades.toml and {template}; "
              "edit those, not this file.")
    values = {
        "@HEADER@": header,
        "@GRADE@": name,
        "@CORE_MHZ@": str(grade["core_mhz"]),
        "@CORE_PERIOD@": str(grade["core_period_ps"]),
        "@CROSSING_BOUND@": str(grade["crossing_bound_ps"]),
        "@HALF_PERIOD@": str(grade["half_period_ps"]),
    }
    for key, value in values.items():
        text = text.replace(key, value)
    if "@" in text.replace("{*}", ""):
        leftover = [line for line in text.splitlines() if "@" in line]
        raise GradeError(f"{template}: placeholder left in {leftover[0]!r}")
    return text


def render_design(root, grade):
    design = json.loads((root / "design.json").read_text())
    derived = copy.deepcopy(design)
    clocks = [clock for clock in derived["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1 or derived["clocks"][0]["port"] != "core_clk":
        raise GradeError("design.json: core_clk is not the first clock")
    period_ns = grade["core_period_ps"] / 1000
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    derived["flow"]["sdc"] = [sdc_path(grade, "func")]
    return json.dumps(derived, indent=2) + "\n"


def expected_files(root, grades):
    files = {}
    for name, grade in grades.items():
        for mode in MODES:
            files[sdc_path(grade, mode)] = render_sdc(root, name, grade, mode)
        if grade["suffix"]:
            files[design_path(grade)] = render_design(root, grade)
    return files


def close(a, b):
    return abs(a - b) < 1e-9


def check_config(root, name, grade):
    """The grade's sign-off configuration and limits against the grade's figures"""
    problems = []
    path = root / grade["config"]
    if not path.is_file():
        return [f"grade {name}: {grade['config']} is missing"]
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    if config.get("design") != design_path(grade):
        problems.append(f"{grade['config']}: design is {config.get('design')!r}, not {design_path(grade)!r}")
    modes = {mode.get("name"): mode.get("sdc") for mode in config.get("mode", [])}
    for mode in MODES:
        if modes.get(mode) != [sdc_path(grade, mode)]:
            problems.append(f"{grade['config']}: mode {mode} reads {modes.get(mode)}, not [{sdc_path(grade, mode)!r}]")
    half_ns = grade["half_period_ps"] / 1000
    ports = {port.get("name"): port for port in config.get("timing", {}).get("port", [])}
    for port_name, keys in (("core_rst_n", ("input_ns",)), ("scan_*", ("input_ns", "output_ns"))):
        port = ports.get(port_name)
        if port is None:
            problems.append(f"{grade['config']}: no [[timing.port]] {port_name}")
            continue
        for key in keys:
            value = port.get(key)
            if not value or len(value) != 2 or not close(value[1], half_ns):
                problems.append(f"{grade['config']}: {port_name} {key} is {value}, not [0.0, {half_ns}]")
    limits_name = config.get("include")
    if not limits_name or not (root / limits_name).is_file():
        problems.append(f"{grade['config']}: include {limits_name!r} is missing")
        return problems
    with open(root / limits_name, "rb") as handle:
        limits = tomllib.load(handle)
    timing = limits.get("timing", {})
    if not close(timing.get("max_delay_ns", -1), grade["crossing_bound_ps"] / 1000):
        problems.append(f"{limits_name}: max_delay_ns {timing.get('max_delay_ns')} is not the grade's crossing bound")
    core = [clock for clock in timing.get("clock", []) if clock.get("name") == "core_clk"]
    if len(core) != 1 or not close(core[0].get("period_ns", -1), grade["core_period_ps"] / 1000):
        problems.append(f"{limits_name}: core_clk period is not the grade's {grade['core_period_ps']} ps")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", default=".", help="project root")
    parser.add_argument("--grades", default="constraints/grades.toml")
    parser.add_argument("--check", action="store_true", help="compare instead of writing")
    args = parser.parse_args()
    root = Path(args.root)
    try:
        grades = load_grades(root / args.grades)
        files = expected_files(root, grades)
    except (GradeError, OSError, KeyError, ValueError) as error:
        print(f"grade files: {error}", file=sys.stderr)
        return 1
    if not args.check:
        for name, text in files.items():
            (root / name).write_text(text)
            print(f"grade files: wrote {name}")
        return 0
    problems = []
    for name, text in files.items():
        path = root / name
        if not path.is_file():
            problems.append(f"{name} is missing")
        elif path.read_text() != text:
            problems.append(f"{name} differs from what scripts/grade_files.py writes")
    for name, grade in grades.items():
        try:
            problems.extend(check_config(root, name, grade))
        except (OSError, tomllib.TOMLDecodeError) as error:
            problems.append(f"grade {name}: {error}")
    for problem in problems:
        print(f"grade files: {problem}", file=sys.stderr)
    if problems:
        print(f"GRADE FILES FAIL: {len(problems)} problems", file=sys.stderr)
        return 1
    print(f"GRADE FILES PASS: {len(files)} files and {len(grades)} configurations")
    return 0


if __name__ == "__main__":
    sys.exit(main())
