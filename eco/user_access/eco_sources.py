#!/usr/bin/env python3
"""Copies the design and bench files that design.json names, with design.json itself, applies an ECO's patches
to the copy, and rewrites the copy's design.json with the copy's paths."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys


def listed(design):
    bench = design["bench"]
    return design["files"] + bench["files"] + bench.get("data", []) + design.get("inc", []) + bench.get("inc", [])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("patches", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    files = listed(design)
    if args.out.exists():
        shutil.rmtree(args.out)
    for name in files + [args.design]:
        target = args.out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(name, target)

    # Each patch must apply exactly, so a patch written for other sources stops the build. A patch may also
    # change design.json, for a new bench run.
    for patch in args.patches:
        result = subprocess.run(["patch", "--batch", "--forward", "--no-backup-if-mismatch", "-p1", "-d", str(args.out),
                                 "-i", str(patch.resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            sys.exit(f"eco_sources: {patch} does not apply exactly:\n{result.stdout}{result.stderr}")

    design = json.loads((args.out / args.design).read_text())
    missing = [name for name in listed(design) if not (args.out / name).is_file()]
    if missing:
        sys.exit(f"eco_sources: the patched design.json names missing files: {' '.join(missing)}")

    prefix = args.out.as_posix()
    bench = design["bench"]
    design["files"] = [f"{prefix}/{name}" for name in design["files"]]
    bench["files"] = [f"{prefix}/{name}" for name in bench["files"]]
    bench["data"] = [f"{prefix}/{name}" for name in bench.get("data", [])]
    for key in ("inc",):
        design[key] = [f"{prefix}/{name}" for name in design.get(key, [])]
        bench[key] = [f"{prefix}/{name}" for name in bench.get(key, [])]
    (args.out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_sources: {len(listed(design))} files in {prefix}, {len(args.patches)} patches applied")


if __name__ == "__main__":
    main()
