#!/usr/bin/env python3
"""Stand-alone constraints against the block's own session"""

import argparse
import collections
import re
import sys

PLAIN_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis",
    "set_disable_timing", "set_timing_derate", "set_driving_cell", "set_input_transition", "set_load",
    "set_max_transition", "set_max_capacitance", "set_max_fanout",
}
DELAY_FLAGS = {"-min", "-max", "-rise", "-fall", "-clock_fall", "-add_delay", "-network_latency_included",
               "-source_latency_included"}
TOLERANCE_PS = 0.001


def tokens(text):
    """Split a Tcl command into words, keeping {...} and [...] groups whole"""
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        start = position
        depth = []
        while position < len(text):
            char = text[position]
            if depth and depth[-1] == "{":
                if char == "{":
                    depth.append("{")
                elif char == "}":
                    depth.pop()
            elif char in "{[":
                depth.append(char)
            elif char == "]" and depth:
                depth.pop()
            elif char.isspace() and not depth:
                break
            position += 1
        if depth:
            raise ValueError(f"unbalanced braces or brackets in: {text}")
        words.append(text[start:position])
    return words


def unbrace(word):
    return word[1:-1] if word.startswith("{") and word.endswith("}") else word


def object_names(word, kind):
    """Names of a [get_KIND {...}] word"""
    if not (word.startswith("[") and word.endswith("]")):
        raise ValueError(f"expected [{kind} ...], found {word}")
    inner = tokens(word[1:-1])
    if not inner or inner[0] != kind:
        raise ValueError(f"expected [{kind} ...], found {word}")
    names = []
    for part in inner[1:]:
        names.extend(unbrace(part).split())
    return names


def commands(path):
    """Commands of an SDC file with continued lines joined, comments left out"""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    result = []
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            result.append(line)
    return result


def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            words = tokens(line)
            if not words:
                continue
            if len(words) != 3:
                raise ValueError(f"{path}: expected 'pin early late', found: {line.strip()}")
            arrivals[unbrace(words[0])] = (float(words[1]), float(words[2]))
    return arrivals


def read_ports(path):
    ports = {}
    with open(path) as handle:
        for line in handle:
            words = tokens(line)
            if not words:
                continue
            if len(words) != 2 or words[1] not in ("input", "output", "inout"):
                raise ValueError(f"{path}: expected 'port direction', found: {line.strip()}")
            ports[unbrace(words[0])] = words[1]
    return ports


def delay_entries(words, arrivals):
    """Port names and one (clock, clock edge, data edge, side, value) entry for each side and data edge"""
    direction = "input" if words[0] == "set_input_delay" else "output"
    value = float(words[1])
    clock = None
    clock_edge = "rise"
    reference = None
    flags = set()
    index = 2
    while index < len(words) - 1:
        word = words[index]
        if word == "-clock":
            clock = object_names(words[index + 1], "get_clocks")[0]
            index += 2
        elif word == "-reference_pin":
            reference = object_names(words[index + 1], "get_pins")[0]
            index += 2
        elif word in DELAY_FLAGS:
            flags.add(word)
            index += 1
        else:
            raise ValueError(f"unknown option {word} in: {' '.join(words)}")
    ports = object_names(words[-1], "get_ports")
    if "-clock_fall" in flags:
        clock_edge = "fall"
    sides = [side for side in ("min", "max") if f"-{side}" in flags] or ["min", "max"]
    data_edges = [edge for edge in ("rise", "fall") if f"-{edge}" in flags] or ["rise", "fall"]
    entries = []
    for side, data_edge in ((side, data_edge) for side in sides for data_edge in data_edges):
        number = value
        if reference is not None:
            if reference not in arrivals:
                raise ValueError(f"reference pin {reference} has no measured arrival")
            if clock_edge != "rise":
                raise ValueError(f"a falling-edge budget from a reference pin is not resolved: {' '.join(words)}")
            early, late = arrivals[reference]
            late_side = (direction, side) in (("input", "max"), ("output", "min"))
            number += (1 if direction == "input" else -1) * (late if late_side else early)
        entries.append((clock, clock_edge, data_edge, side, number))
    return direction, ports, entries


def read_constraints(path, arrivals):
    """Delays by port, and every other command as a count of its normalized text"""
    delays = collections.defaultdict(list)
    others = collections.Counter()
    for line in commands(path):
        words = tokens(line)
        if words[0] in ("set_input_delay", "set_output_delay"):
            direction, ports, entries = delay_entries(words, arrivals)
            for port in ports:
                for entry in entries:
                    delays[port].append((direction,) + entry)
        elif words[0] != "current_design":
            others[" ".join(words)] += 1
    return delays, others


def check_plain(path):
    """Faults of a view that a plain timing session can't take as it stands"""
    faults = []
    for line in commands(path):
        try:
            words = tokens(line)
        except ValueError:
            faults.append(f"{path}: can't read as one SDC command: {line[:100]}")
            continue
        if words[0] not in PLAIN_COMMANDS:
            faults.append(f"{path}: {words[0]} is no SDC command")
        elif "-reference_pin" in words:
            faults.append(f"{path}: a budget still names a reference pin: {line[:100]}")
        elif "$" in line:
            faults.append(f"{path}: a command reads a variable: {line[:100]}")
    return faults


def same_delays(expected, found):
    if len(expected) != len(found):
        return False
    for left, right in zip(sorted(expected), sorted(found)):
        if left[:-1] != right[:-1] or abs(left[-1] - right[-1]) > TOLERANCE_PS:
            return False
    return True


def describe(entries):
    return ", ".join(f"{side} {edge} {number:.2f} ({clock})" for _, clock, _, edge, side, number in sorted(entries)) or "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="mode and corner, for the report")
    parser.add_argument("--view", required=True, help="the delivered constraints")
    parser.add_argument("--block", required=True, help="write_sdc of the block's own session")
    parser.add_argument("--arrivals", required=True, help="reference pins with early and late arrival")
    parser.add_argument("--loaded", required=True, help="write_sdc of the plain session that read the view")
    parser.add_argument("--ports", required=True, help="ports of the netlist with their direction")
    args = parser.parse_args()

    print(f"sdc check {args.name}: comparing {args.loaded} with {args.block}")
    faults = check_plain(args.view)
    try:
        ports = read_ports(args.ports)
        block_delays, block_others = read_constraints(args.block, read_arrivals(args.arrivals))
        loaded_delays, loaded_others = read_constraints(args.loaded, {})
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        print(f"sdc check {args.name}: FAIL, a file could not be read")
        return 1
    if not ports:
        faults.append("the plain session listed no port")
    if not block_delays:
        faults.append("the block's session holds no port delay")

    # Compare the budgets port by port
    clock_ports = set()
    case_ports = set()
    for text in loaded_others:
        words = tokens(text)
        if words[0] == "create_clock":
            clock_ports.update(object_names(words[-1], "get_ports"))
        elif words[0] == "set_case_analysis":
            case_ports.update(object_names(words[-1], "get_ports"))
    for port in sorted(set(block_delays) | set(loaded_delays)):
        if port not in ports:
            faults.append(f"{port} is constrained but is no port of the netlist")
    equal = 0
    for port, direction in sorted(ports.items()):
        expected = block_delays.get(port, [])
        found = loaded_delays.get(port, [])
        if not same_delays(expected, found):
            faults.append(f"{port}: block {describe(expected)}; stand-alone {describe(found)}")
            continue
        if not found and port not in clock_ports and port not in case_ports:
            faults.append(f"{port}: no budget, clock or case analysis in either session")
            continue
        equal += 1
    print(f"sdc check {args.name}: {equal} of {len(ports)} ports with the block's delays "
          f"({len(clock_ports)} clock ports, {len(case_ports)} under case analysis)")

    # Compare clocks, case analysis, derates, drivers, loads and exceptions
    by_command = collections.Counter(tokens(text)[0] for text in block_others.elements())
    for text, count in sorted((block_others - loaded_others).items()):
        faults.append(f"only in the block ({count}x): {text[:120]}")
    for text, count in sorted((loaded_others - block_others).items()):
        faults.append(f"only stand-alone ({count}x): {text[:120]}")
    print(f"sdc check {args.name}: other constraints of the block: "
          + ", ".join(f"{count} {command}" for command, count in sorted(by_command.items())))

    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if len(faults) > 20:
        print(f"FAIL ... and {len(faults) - 20} more")
    if faults:
        print(f"sdc check {args.name}: FAIL, {len(faults)} difference(s)")
        return 1
    print(f"sdc check {args.name}: PASS, every port constrained as in the block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
