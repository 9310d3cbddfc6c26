#!/usr/bin/env python3
"""ASAP7 platform copy without the withdrawn memory"""

import argparse
import shutil
import sys
from pathlib import Path

WITHDRAWN = "fakeram_256x128"


def names_withdrawn(path: Path) -> bool:
    return WITHDRAWN.encode() in path.read_bytes()


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="installed platform folder")
    parser.add_argument("target", type=Path, help="folder of the copy")
    args = parser.parse_args()

    if not (args.source / "config.mk").is_file():
        print(f"make_platform: {args.source} holds no platform config.mk", file=sys.stderr)
        return 1

    # Copy into a scratch folder first, so that a failed run leaves no half copy behind
    scratch = args.target.with_name(args.target.name + ".partial")
    shutil.rmtree(scratch, ignore_errors=True)
    scratch.parent.mkdir(parents=True, exist_ok=True)
    print(f"make_platform: copying {args.source} to {args.target}")
    shutil.copytree(args.source, scratch, symlinks=False)

    # Remove the withdrawn macro's views
    removed = sorted(p for p in scratch.rglob("*") if p.is_file() and WITHDRAWN in p.name)
    for path in removed:
        print(f"make_platform: removed {path.relative_to(scratch)}")
        path.unlink()

    # Drop lines of list files that still name it
    for path in sorted(p for p in scratch.rglob("*") if p.is_file()):
        if path.suffix not in {".cfg", ".mk", ".tcl", ".txt", ".list"} or not names_withdrawn(path):
            continue
        lines = path.read_text().splitlines(keepends=True)
        kept = [line for line in lines if WITHDRAWN not in line]
        path.write_text("".join(kept))
        print(f"make_platform: dropped {len(lines) - len(kept)} line(s) from {path.relative_to(scratch)}")

    # Refuse the copy if any file still names the macro
    left = [p for p in scratch.rglob("*") if p.is_file() and names_withdrawn(p)]
    if left:
        for path in left:
            print(f"make_platform: {path.relative_to(scratch)} still names {WITHDRAWN}", file=sys.stderr)
        shutil.rmtree(scratch)
        return 1
    if not removed:
        print(f"make_platform: found no view of {WITHDRAWN} to remove", file=sys.stderr)
        shutil.rmtree(scratch)
        return 1

    shutil.rmtree(args.target, ignore_errors=True)
    scratch.rename(args.target)
    files = sum(1 for p in args.target.rglob("*") if p.is_file())
    print(f"make_platform: {files} files in {args.target}, none names {WITHDRAWN}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
