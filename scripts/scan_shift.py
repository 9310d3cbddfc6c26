#!/usr/bin/env python3
"""Scan shift simulation of a netlist"""

import argparse
import re
import shlex
import subprocess
import sys
import threading
import time
from collections import defaultdict
from pathlib import Path

CLOCK_PORTS = ("core_clk", "fabric_clk")
SIMULATION_TIMEOUT = 1800


class Broken(Exception):
    pass


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}
        self.spans = {}


def is_buffer(master):
    return re.match(r"(BUF|HB)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


def skip_escaped(text, position):
    while position < len(text) and not text[position].isspace():
        position += 1
    return position


def read_connection(text, position):
    """Expression of one pin from just inside its opening parenthesis, and where it ends"""
    start = position
    depth = 1
    while depth:
        if position >= len(text):
            raise Broken("netlist ends inside a pin connection")
        character = text[position]
        if character == "\\":
            position = skip_escaped(text, position)
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        position += 1
    return start, position - 1


INSTANCE_START = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
PIN_START = re.compile(r"\s*\.(\w+)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_netlist(text):
    instances = []
    position = 0
    while True:
        match = INSTANCE_START.search(text, position)
        if not match:
            break
        position = match.end()
        if match.group(1) in KEYWORDS:
            continue
        instance = Instance(match.group(1), match.group(2))
        while True:
            pin = PIN_START.match(text, position)
            if not pin:
                break
            start, end = read_connection(text, pin.end())
            instance.pins[pin.group(1)] = text[start:end].strip()
            instance.spans[pin.group(1)] = (start, end)
            position = end + 1
            comma = re.match(r"\s*,", text[position:position + 64])
            if comma:
                position += comma.end()
        if not re.match(r"\s*\)\s*;", text[position:position + 64]):
            raise Broken(f"cannot read the connections of {instance.name}")
        instances.append(instance)
    if not instances:
        raise Broken("no instances found")
    return instances


def port_width(text, name):
    match = re.search(rf"^\s*(?:input|output)\s+\[(\d+):(\d+)\]\s+{name}\s*;", text, re.M)
    if not match:
        raise Broken(f"no port {name}[]")
    return abs(int(match.group(1)) - int(match.group(2))) + 1


class Chains:
    def __init__(self, instances):
        self.instances = instances
        self.loads = defaultdict(list)
        self.driver = {}
        for instance in instances:
            for pin, net in instance.pins.items():
                if pin in ("Y", "QN", "GCLK"):
                    self.driver[net] = instance
                else:
                    self.loads[net].append((instance, pin))
        self.clock_cache = {}

    def clock_of(self, flop):
        """Clock port behind a flop, through buffers, inverters and clock gates"""
        net = flop.pins.get("CLK")
        path = []
        while net is not None and net not in self.clock_cache:
            if net in CLOCK_PORTS:
                self.clock_cache[net] = net
                break
            path.append(net)
            driver = self.driver.get(net)
            if driver is None or len(path) > 256:
                net = None
            elif driver.master.startswith("ICG"):
                net = driver.pins.get("CLK")
            elif is_buffer(driver.master) or is_inverter(driver.master):
                net = driver.pins.get("A")
            else:
                net = None
        port = self.clock_cache.get(net) if net is not None else None
        for name in path:
            self.clock_cache[name] = port
        return port

    def next_stages(self, net):
        """Scan inputs and scan outputs behind a net, with the inverters passed on the way"""
        found = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            current, inversions = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            port = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if port:
                found.append(("port", int(port.group(1)), inversions))
            for instance, pin in self.loads.get(current, []):
                if pin == "SI" and instance.master.startswith("SDFH"):
                    found.append(("flop", instance, inversions))
                elif pin == "A" and is_buffer(instance.master):
                    pending.append((instance.pins.get("Y"), inversions))
                elif pin == "A" and is_inverter(instance.master):
                    pending.append((instance.pins.get("Y"), inversions + 1))
        return found

    def trace(self, index):
        net = f"scan_in[{index}]"
        flops = []
        inverters = 0
        members = set()
        while True:
            stages = self.next_stages(net)
            if len(stages) != 1:
                where = f"scan_in[{index}]" if not flops else flops[-1].name
                names = ", ".join(stage[1] if stage[0] == "port" else stage[1].name for stage in stages[:3])
                raise Broken(f"chain {index}: {len(stages)} scan stages follow {where}" + (f" ({names})" if names else ""))
            kind, target, inversions = stages[0]
            inverters += inversions
            if kind == "port":
                if target != index:
                    raise Broken(f"chain {index} ends on scan_out[{target}]")
                break
            if target.name in members:
                raise Broken(f"chain {index} loops at {target.name}")
            members.add(target.name)
            flops.append(target)
            net = target.pins.get("QN")
            if net is None:
                raise Broken(f"chain {index}: {target.name} has no QN connection")
        clocks = {self.clock_of(flop) for flop in flops}
        if not flops:
            raise Broken(f"chain {index} holds no flop")
        if len(clocks) != 1 or None in clocks:
            raise Broken(f"chain {index} is clocked from {sorted(map(str, clocks))}")
        return {"index": index, "flops": flops, "inverters": inverters, "clock": clocks.pop()}


def trace_netlist(text):
    instances = read_netlist(text)
    count = port_width(text, "scan_in")
    if port_width(text, "scan_out") != count:
        raise Broken("scan_in and scan_out differ in width")
    tracer = Chains(instances)
    chains = [tracer.trace(index) for index in range(count)]

    # Check that every scan flop sits in one chain
    scan_flops = {instance.name for instance in instances if instance.master.startswith("SDFH")}
    placed = [flop.name for chain in chains for flop in chain["flops"]]
    outside = scan_flops - set(placed)
    if len(placed) != len(set(placed)):
        raise Broken("a scan flop sits in two chains")
    if outside:
        raise Broken(f"{len(outside)} scan flop(s) in no chain, first {sorted(outside)[0]}")
    return instances, chains


def inverted(chain):
    return (len(chain["flops"]) + chain["inverters"]) % 2 == 1


def write_parameters(path, chains):
    lengths = ", ".join(str(len(chain["flops"])) for chain in chains)
    inversions = ", ".join("1'b1" if inverted(chain) else "1'b0" for chain in chains)
    longest = max(len(chain["flops"]) for chain in chains)
    path.write_text(
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int LONGEST = {longest};\n"
        f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit INVERTED [CHAINS] = '{{{inversions}}};\n"
    )


def write_broken_copy(text, chain, path):
    """Swap the scan inputs of two neighbours in the middle of the chain"""
    flops = chain["flops"]
    if len(flops) < 3:
        raise Broken(f"chain {chain['index']} is too short to break")
    first = flops[len(flops) // 2]
    second = flops[len(flops) // 2 + 1]
    (first_start, first_end), (second_start, second_end) = first.spans["SI"], second.spans["SI"]
    if first_start > second_start:
        first_start, first_end, second_start, second_end = second_start, second_end, first_start, first_end
    path.write_text(
        text[:first_start]
        + text[second_start:second_end]
        + text[first_end:second_start]
        + text[first_start:first_end]
        + text[second_end:]
    )
    return first.name, second.name


def simulate(command, files, work, log_path):
    arguments = [word.replace("{files}", str(files)) for word in shlex.split(command)]
    print(f"scan_shift: running {arguments[0]} in {work}", flush=True)
    started = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(arguments, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(SIMULATION_TIMEOUT, process.kill)
        timer.start()
        try:
            for line in process.stdout:
                log.write(line)
                print(line, end="", flush=True)
            status = process.wait()
        finally:
            timer.cancel()
    if time.monotonic() - started >= SIMULATION_TIMEOUT:
        raise Broken(f"simulation ran past {SIMULATION_TIMEOUT} s")
    return status, Path(log_path).read_text()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--models", nargs="+", required=True, type=Path, help="cell and macro models")
    parser.add_argument("--bench", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--simulator", required=True, help="command line, with {files} for the file list")
    parser.add_argument("--break-chain", type=int, help="simulate a copy with two links of this chain swapped")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        for path in [args.netlist, args.bench, *args.models]:
            if not path.is_file() or path.stat().st_size == 0:
                raise Broken(f"{path} is missing or empty")

        # Trace the chains of the netlist
        print(f"scan_shift: tracing {args.netlist}", flush=True)
        text = args.netlist.read_text()
        instances, chains = trace_netlist(text)
        print(f"scan_shift: {len(chains)} chains, {sum(len(chain['flops']) for chain in chains)} scan flops", flush=True)

        # Check that every master has a model
        models = set()
        for path in args.models:
            models.update(re.findall(r"^\s*module\s+([A-Za-z_][\w$]*)", path.read_text(), re.M))
        missing = sorted({instance.master for instance in instances} - models)
        if missing:
            raise Broken(f"no model for {len(missing)} master(s): {', '.join(missing[:5])}")

        # Write the parameters and, on request, the broken copy
        work = args.work / (args.netlist.stem + ("_broken" if args.break_chain is not None else ""))
        work.mkdir(parents=True, exist_ok=True)
        write_parameters(work / "scan_chains.svh", chains)
        netlist = args.netlist.resolve()
        if args.break_chain is not None:
            if not 0 <= args.break_chain < len(chains):
                raise Broken(f"no chain {args.break_chain}")
            netlist = (work / "netlist.v").resolve()
            first, second = write_broken_copy(text, chains[args.break_chain], netlist)
            print(f"scan_shift: bad copy {netlist}, scan inputs of {first} and {second} swapped in chain {args.break_chain}", flush=True)
        files = work / "files.f"
        files.write_text(
            f"+incdir+{work.resolve()}\n"
            + "".join(f"{path.resolve()}\n" for path in args.models)
            + f"{netlist}\n{args.bench.resolve()}\n"
        )

        # Shift every chain at once
        status, log = simulate(args.simulator, files.resolve(), work.resolve(), work / "run.log")
    except (Broken, OSError, ValueError) as error:
        print(f"scan_shift: cannot run: {error}")
        print("SCAN SHIFT FAIL")
        return 1

    results = {}
    for match in re.finditer(r"^scan_shift: chain (\d+) (pass|FAIL)(.*)$", log, re.M):
        results.setdefault(int(match.group(1)), []).append((match.group(2), match.group(3).strip(" ,")))
    verdict = re.findall(r"^SCAN SHIFT (PASS|FAIL)$", log, re.M)

    # Report per chain
    print(f"\n{'chain':>5}  {'clock':<10}  {'flops':>5}  {'inverters':>9}  {'output':<12}  result")
    failed = 0
    for chain in chains:
        found = results.get(chain["index"], [])
        if len(found) == 1:
            result, detail = found[0]
        else:
            result, detail = "FAIL", f"{len(found)} result lines from the simulation"
        if result != "pass":
            failed += 1
        polarity = "inverted" if inverted(chain) else "true"
        line = f"{chain['index']:>5}  {chain['clock']:<10}  {len(chain['flops']):>5}  {chain['inverters']:>9}  {polarity:<12}  {result}"
        print(line + (f", {detail}" if result != "pass" else ""))

    passed = status == 0 and verdict == ["PASS"] and not failed
    print(f"\nscan_shift: {len(chains) - failed} of {len(chains)} chains pass, simulator exit {status}, {time.monotonic() - started:.0f} s")
    if not verdict:
        print("scan_shift: the simulation gave no verdict")
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
