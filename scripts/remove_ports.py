#!/usr/bin/env python3
"""Output ports taken off a flat netlist"""

import argparse
import re
import sys
from pathlib import Path


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--port", action="append", required=True, help="output port to remove, as declared")
    args = parser.parse_args()

    text = args.netlist.read_text()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        print(f"remove_ports: {args.netlist} has no module header", file=sys.stderr)
        return 1
    ports = [port.strip() for port in header.group(1).split(",")]

    for name in args.port:
        if name not in ports:
            print(f"remove_ports: {args.netlist} has no port {name}", file=sys.stderr)
            return 1
        ports.remove(name)
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{name};", text, count=1)
        if count != 1:
            print(f"remove_ports: found no output declaration of {name}", file=sys.stderr)
            return 1
        print(f"remove_ports: {name} is now an inner wire")

    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(ports) + text[end:]
    args.output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
