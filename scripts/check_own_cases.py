#!/usr/bin/env python3
"""Feeds the own checks of the final layout their bad inputs in tests/cases/own and passes only where each fails."""

import os
import subprocess
import sys

CASES = "tests/cases/own"


def cases(lefs, out):
    return [
        ("clock slew", ["scripts/check_clock_slew.py", "--netlist", f"{CASES}/heavy_clock.v", "--top", "heavy_clock",
                        "--spef", f"{CASES}/heavy_clock.spef", "--mode", f"func={CASES}/heavy_clock.sdc",
                        "--limit-ps", "40", "--out", os.path.join(out, "heavy_clock")]),
        ("clock layers", ["scripts/check_clock_layers.py", "--def", f"{CASES}/clock_on_m3.def", "--lefs", *lefs,
                          "--out", os.path.join(out, "clock_on_m3.txt")]),
        ("slvt share", ["scripts/check_slvt.py", "--netlist", f"{CASES}/slvt_heavy.v", "--limit-pct", "32"]),
    ]


def main():
    lefs = os.environ["KIT_LEFS"].split()
    out = os.environ.get("CASES_OUT", "build/flow/checks/cases")
    failed = 0
    for check, command in cases(lefs, out):
        result = subprocess.run([sys.executable, *command], capture_output=True, text=True)
        lines = (result.stdout + result.stderr).splitlines()
        reason = next((line for line in lines if line.startswith(f"FAIL {check}:")), None)
        if result.returncode == 1 and reason:
            print(f"ok  {check} fails on its bad input: {reason}")
        else:
            failed += 1
            print(f"BAD {check} did not fail on its bad input (status {result.returncode}): {' | '.join(lines[-3:])}")
    print(f"{3 - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
