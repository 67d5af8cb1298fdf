#!/usr/bin/env python3
"""Runs the own checks on tests/cases/own and passes only where each bad input fails and each good one passes."""

import collections
import os
import subprocess
import sys

CASES = "tests/cases/own"
# expect holds the lines that must appear, by default one starting with "FAIL {check}:"
Case = collections.namedtuple("Case", "check command expect status output", defaults=(None, 1, None))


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
        spare_drop("spares_loaded.v", "spare_g01_nand20 has every input tied low and would be dropped, yet it drives "
                   "u_f1 D"),
        spare_drop("spares_partly_used.v", "spare_g01_nor20 is partly in use, B on its tie-low net and A on a"),
        spare_drop("spares_open_input.v", "spare_g01_nand20 has B on no net"),
        spare_drop("spares_other_tie.v", "spare_g02_nand20 has A on spare_g01_low, the tie-low net of another group"),
        spare_drop("spares_flop_read.v", "spare_g01_flop0 has D tied low and would be dropped, yet its QN reaches "
                   "u_nand A through u_buf, which is no scan input"),
        Case("spare drop", ["scripts/drop_spares.py", f"{CASES}/spares_kept.v"],
             ["drop_spares: 8 of 9 spare cells taken out, 3 flops, 2 scan inputs joined, 1 in use kept "
              "(spare_g01_nor20)"], status=0, output=f"{CASES}/spares_kept_expected.v"),
    ]


def spare_drop(netlist, fault):
    """A bad netlist on which the spare drop must stop with exactly this one fault."""
    path = f"{CASES}/{netlist}"
    return Case("spare drop", ["scripts/drop_spares.py", path],
                [f"drop_spares: {fault}", f"drop_spares: 1 spare fault in {path}, no netlist written"])


def main():
    lefs = os.environ["KIT_LEFS"].split()
    cells = os.environ["CELL_MODELS"]
    out = os.environ.get("CASES_OUT", "build/flow/checks/cases")
    failed = 0
    listed = cases(lefs, cells, out)
    for case in (Case(*entry) for entry in listed):
        check, command = case.check, case.command
        result = subprocess.run([sys.executable, *command], capture_output=True, text=True)
        lines = (result.stdout + result.stderr).splitlines()
        found = [next((line for line in lines if line.startswith(expect)), None)
                 for expect in case.expect or [f"FAIL {check}:"]]
        shown = os.path.basename(next(arg for arg in command[1:] if arg.startswith(CASES)))
        verb, missed = ("fails", "fail") if case.status else ("passes", "pass")
        if case.output:
            with open(case.output) as stream:
                if result.stdout != stream.read():
                    found.append(None)
                    lines.append(f"output differs from {os.path.basename(case.output)}")
        if result.returncode == case.status and all(found):
            print(f"ok  {check} {verb} on {shown}: {found[0]}")
        else:
            failed += 1
            print(f"BAD {check} did not {missed} on {shown} (status {result.returncode}): {' | '.join(lines[-3:])}")
    print(f"{len(listed) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
