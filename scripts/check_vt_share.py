#!/usr/bin/env python3
"""Threshold flavour shares of a netlist"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--slvt-max", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        text = args.netlist.read_text()
    except OSError as error:
        print(f"FAIL cannot read {args.netlist}: {error}")
        return 1
    counts = Counter(FLAVOURS[flavour] for flavour in re.findall(r"^\s*\w+_ASAP7_75t_(SL|R|L)\s", text, re.M))
    total = sum(counts.values())
    if not total:
        print(f"FAIL {args.netlist} holds no ASAP7 standard cell")
        return 1
    for name in ("RVT", "LVT", "SLVT"):
        print(f"{name:5s} {counts[name]:7d} {100 * counts[name] / total:5.1f}%")
    share = 100 * counts["SLVT"] / total
    ok = share <= args.slvt_max
    print(f"{'ok  ' if ok else 'FAIL'} SLVT share {share:.1f}% of {total} cells (at most {args.slvt_max:.0f}%)")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
