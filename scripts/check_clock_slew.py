#!/usr/bin/env python3
"""Holds the slew at every pin of the clock trees to its limit, at each corner and in each mode.

Each corner and mode is read by OpenSTA (scripts/clock_slew.tcl) from the netlist and the routed parasitics.
The report lists, for each run, the pins over the limit and the worst pins.
"""

import argparse
import concurrent.futures
import os
import subprocess
import sys

CORNERS = ["slow", "typical", "fast"]
WORST_LISTED = 10


def run_corner(options, mode, sdc, corner, log_dir):
    environment = dict(os.environ, CHECK_NETLIST=options.netlist, CHECK_TOP=options.top, CHECK_SPEF=options.spef,
                       CHECK_SDC=" ".join(sdc), CHECK_CORNER=corner)
    log_path = os.path.join(log_dir, f"{mode}_{corner}.log")
    with open(log_path, "w") as log:
        status = subprocess.run(["sta", "-no_init", "-exit", "scripts/clock_slew.tcl"], stdout=log,
                                stderr=subprocess.STDOUT, env=environment).returncode
    slews = []
    pins = None
    with open(log_path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "SLEW":
                slews.append((float(fields[1]), fields[2]))
            elif len(fields) == 2 and fields[0] == "PINS":
                pins = int(fields[1])
    return mode, corner, status, slews, pins, log_path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC[,SDC]")
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("--out", required=True, help="folder for the logs and the report")
    parser.add_argument("--jobs", type=int, default=3)
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    runs = []
    for text in options.mode:
        mode, files = text.split("=", 1)
        runs += [(mode, files.split(","), corner) for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda run: run_corner(options, run[0], run[1], run[2], options.out), runs))

    failed = []
    report_path = os.path.join(options.out, "clock_slew.txt")
    with open(report_path, "w") as report:
        for mode, corner, status, slews, pins, log_path in results:
            if status or pins is None or pins != len(slews) or not slews:
                failed.append(f"{mode}/{corner}: the timer run failed (status {status}), log {log_path}")
                report.write(f"{mode} {corner} failed, log {log_path}\n")
                continue
            slews.sort(reverse=True)
            over = [(slew, pin) for slew, pin in slews if slew > options.limit_ps]
            report.write(f"{mode} {corner} pins {len(slews)} worst {slews[0][0]:.2f} ps at {slews[0][1]}, "
                         f"{len(over)} over {options.limit_ps:g} ps\n")
            for slew, pin in (over or slews[:WORST_LISTED]):
                report.write(f"  {slew:8.2f} {pin}\n")
            print(f"clock slew: {mode:6} {corner:8} {len(slews):6} pins, worst {slews[0][0]:6.2f} ps at {slews[0][1]}")
            if over:
                failed.append(f"{mode}/{corner}: {len(over)} pins over {options.limit_ps:g} ps, "
                              f"worst {over[0][0]:.2f} ps at {over[0][1]}")

    if failed:
        for line in failed:
            print(f"FAIL clock slew: {line}")
        print(f"report in {report_path}")
        sys.exit(1)
    print(f"PASS clock slew: every clock tree pin within {options.limit_ps:g} ps in {len(results)} corners and modes, "
          f"report in {report_path}")


if __name__ == "__main__":
    main()
