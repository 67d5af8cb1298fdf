#!/usr/bin/env python3
"""Feeds the flow's own checks the bad inputs of tests/cases/flow and passes only where each check fails."""

import glob
import os
import shlex
import subprocess
import sys

CASES = "tests/cases/flow"
TARGET_CHECKS = ["outline", "starting utilization", "macro orientation", "macro keep-outs",
                 "pin edges and layers", "frozen pins", "supply pins", "SLVT share", "routing layers", "scan chains"]


def run(command, environment=None):
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    return result.returncode, result.stdout + result.stderr


def layout_cases():
    results = []
    command = shlex.split(os.environ["LAYOUT_COMMAND"])
    for case in sorted(glob.glob(os.path.join(CASES, "*.tcl"))):
        if case.endswith("bad_settings.tcl"):
            continue
        status, output = run(command, dict(os.environ, CASE_FILE=case))
        passed = status == 0 and "failed its check as it should" in output
        line = next((text for text in output.splitlines() if text.startswith("case:")), output.strip()[-300:])
        results.append((os.path.basename(case), passed, line))
    return results


def target_cases():
    lefs = os.environ["KIT_LEFS"].split()
    bad = os.path.join(CASES, "bad_targets.def")
    status, output = run([sys.executable, "scripts/check_targets.py", "--floorplan", bad, "--placed", bad,
                          "--settings", os.path.join(CASES, "bad_settings.tcl"),
                          "--frozen-pins", "flow/frozen_pins.tcl", "--lefs", *lefs])
    results = []
    for check in TARGET_CHECKS:
        failed = any(line.startswith(f"FAIL {check}:") for line in output.splitlines())
        results.append((f"check_targets {check}", status == 1 and failed, "fails on bad_targets.def" if failed else output[-300:]))
    return results


def main():
    results = layout_cases() + target_cases()
    for name, passed, detail in results:
        print(f"{'ok ' if passed else 'BAD'} {name}: {detail}")
    failed = sum(1 for _, passed, _ in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
