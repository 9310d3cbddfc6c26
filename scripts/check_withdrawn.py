#!/usr/bin/env python3
"""Withdrawn memory check"""

import argparse
import gzip
import re
import sys
from pathlib import Path

WITHDRAWN = "fakeram_256x128"
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


class Unreadable(Exception):
    pass


def verilog_masters(path: Path) -> set[str]:
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = COMMENTS.sub(" ", handle.read())
    if not re.search(r"\bmodule\s+\w+", text):
        raise Unreadable("no module found")
    # Every word followed by an instance name and a port list is a master
    masters = set(re.findall(r"\b([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?\\?[\w.$\[\]]+\s*\(", text, re.DOTALL))
    masters.update(re.findall(r"\bmodule\s+([A-Za-z_][\w$]*)", text))
    return masters


def def_masters(path: Path) -> set[str]:
    text = path.read_text()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.DOTALL | re.MULTILINE)
    if not section:
        raise Unreadable("no COMPONENTS section")
    return set(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.MULTILINE))


def gds_masters(path: Path) -> set[str]:
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(path))
    if layout.cells() == 0:
        raise Unreadable("no cells")
    return {layout.cell_name(index) for index in range(layout.cells())}


def masters_of(path: Path) -> set[str]:
    if not path.is_file() or path.stat().st_size == 0:
        raise Unreadable("missing or empty")
    name = path.name.removesuffix(".gz")
    if name.endswith((".v", ".sv")):
        return verilog_masters(path)
    if name.endswith(".def"):
        return def_masters(path)
    if name.endswith((".gds", ".gds2", ".gdsii")):
        return gds_masters(path)
    raise Unreadable("not a netlist, DEF or GDS")


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", type=Path)
    args = parser.parse_args()

    failed = 0
    for path in args.files:
        try:
            masters = masters_of(path)
        except Unreadable as error:
            print(f"FAIL {path}: cannot read ({error})")
            failed += 1
            continue
        except Exception as error:
            print(f"FAIL {path}: cannot read ({type(error).__name__}: {error})")
            failed += 1
            continue
        if WITHDRAWN in masters:
            print(f"FAIL {path}: contains {WITHDRAWN}")
            failed += 1
        else:
            print(f"ok   {path}: {len(masters)} masters, no {WITHDRAWN}")
    print(f"{len(args.files) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
