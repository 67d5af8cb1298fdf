#!/usr/bin/env python3
"""Feeds the own checks of the final layout their bad inputs in tests/cases/own and passes only where each fails."""

import os
import subprocess
import sys

CASES = "tests/cases/own"


def cases(lefs, cells, out):
    return [
        ("clock slew", ["scripts/check_clock_slew.py", "--netlist", f"{CASES}/heavy_clock.v", "--top", "heavy_clock",
                        "--spef", f"{CASES}/heavy_clock.spef", "--mode", f"func={CASES}/heavy_clock.sdc",
                        "--limit-ps", "40", "--out", os.path.join(out, "heavy_clock")]),
        ("clock slew", ["scripts/check_clock_slew.py", "--netlist", f"{CASES}/gated_heavy_clock.v",
                        "--top", "gated_heavy_clock", "--spef", f"{CASES}/gated_heavy_clock.spef",
                        "--mode", f"shift={CASES}/gated_heavy_clock.sdc", "--limit-ps", "40",
                        "--out", os.path.join(out, "gated_heavy_clock")]),
        ("clock layers", ["scripts/check_clock_layers.py", "--def", f"{CASES}/clock_on_m3.def", "--lefs", *lefs,
                          "--out", os.path.join(out, "clock_on_m3.txt")]),
        ("clock layers", ["scripts/check_clock_layers.py", "--def", f"{CASES}/gate_clock_on_m3.def", "--lefs", *lefs,
                          "--out", os.path.join(out, "gate_clock_on_m3.txt")]),
        ("clock layers", ["scripts/check_clock_layers.py", "--def", f"{CASES}/gated_trunk_on_m3.def", "--lefs", *lefs,
                          "--out", os.path.join(out, "gated_trunk_on_m3.txt")]),
        ("slvt share", ["scripts/check_slvt.py", "--netlist", f"{CASES}/slvt_heavy.v", "--limit-pct", "32"]),
        ("gated share", ["scripts/check_gated_share.py", "--netlist", f"{CASES}/gated_few.v", "--cells", cells]),
    ]


def main():
    lefs = os.environ["KIT_LEFS"].split()
    cells = os.environ["CELL_MODELS"]
    out = os.environ.get("CASES_OUT", "build/flow/checks/cases")
    failed = 0
    listed = cases(lefs, cells, out)
    for check, command in listed:
        result = subprocess.run([sys.executable, *command], capture_output=True, text=True)
        lines = (result.stdout + result.stderr).splitlines()
        reason = next((line for line in lines if line.startswith(f"FAIL {check}:")), None)
        if result.returncode == 1 and reason:
            print(f"ok  {check} fails on {os.path.basename(command[2])}: {reason}")
        else:
            failed += 1
            print(f"BAD {check} did not fail on {os.path.basename(command[2])} (status {result.returncode}): {' | '.join(lines[-3:])}")
    print(f"{len(listed) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
