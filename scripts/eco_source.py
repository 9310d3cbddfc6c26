#!/usr/bin/env python3
"""ECO source copy"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

FROZEN = ["rtl", "tb", "model", "tests/cases", "sim", "design.json"]


def fail(message):
    print(f"eco source: {message}")
    sys.exit(1)


def prefixed(path, prefix):
    return f"{prefix}/{path}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patches", required=True, help="folder of the ECO's patches, applied in name order")
    parser.add_argument("-o", "--out", required=True, help="folder of the patched copy, relative to the project")
    args = parser.parse_args()

    patches = sorted(Path(args.patches).glob("*.patch"))
    if not patches:
        fail(f"{args.patches} holds no patch")
    out = Path(args.out)
    if out.is_absolute():
        fail(f"{out} must be relative to the project's root, as the copy's design.json names it")

    # Copy the frozen sources
    if out.exists():
        shutil.rmtree(out)
    for name in FROZEN:
        source = Path(name)
        if not source.exists():
            fail(f"{source} is missing")
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_dir():
            shutil.copytree(source, target)
        else:
            shutil.copy2(source, target)

    # Apply the patches, refusing any that does not apply cleanly
    for patch in patches:
        print(f"eco source: applying {patch}")
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--batch", "-d", str(out),
                                 "-i", str(patch.resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="")
            fail(f"{patch} does not apply")
        rejects = list(out.rglob("*.rej")) + list(out.rglob("*.orig"))
        if rejects:
            fail(f"{patch} left {rejects[0]}")

    # Point the copy's design description at the copy
    design_path = out / "design.json"
    design = json.loads(design_path.read_text())
    prefix = out.as_posix()
    design["files"] = [prefixed(path, prefix) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [prefixed(path, prefix) for path in bench["files"]]
    bench["data"] = [prefixed(path, prefix) for path in bench["data"]]
    design["model"] = prefixed(design["model"], prefix)
    for path in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
        if not Path(path).exists():
            fail(f"the copy's design.json names {path}, which is missing")
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco source: {len(patches)} patches applied in {out}")


if __name__ == "__main__":
    main()
