#!/usr/bin/env python3
"""Runs sign-off and the flow's own checks one after the other, each to its log, and prints a summary.

Every check runs, whatever the others gave. The exit status is 1 if any of them failed.
"""

import argparse
import os
import re
import subprocess
import sys
import time

# result lines, the simulation checks' 'check-scan: SCAN PASS: ...' among them
RESULT = re.compile(r"^(SIGNOFF \w+|PASS .*|FAIL .*|(?:[\w-]+: )?\d+ passed, \d+ failed|[\w-]+: (?:[A-Z]+ )*(?:PASS|FAIL)\b.*)")


def run_check(name, command, log_dir):
    log_path = os.path.join(log_dir, re.sub(r"\W+", "_", name).strip("_") + ".log")
    start = time.monotonic()
    with open(log_path, "w") as log:
        status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start
    results = []
    with open(log_path) as stream:
        for line in stream:
            if RESULT.match(line.strip()):
                results.append(line.strip())
    detail = results[-1] if results else "no result line"
    return name, status, seconds, detail, results, log_path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="append", required=True, metavar="NAME=COMMAND")
    parser.add_argument("--logs", required=True)
    options = parser.parse_args()

    os.makedirs(options.logs, exist_ok=True)
    outcomes = []
    for text in options.check:
        name, command = text.split("=", 1)
        print(f"check: {name} running", flush=True)
        outcome = run_check(name, command, options.logs)
        outcomes.append(outcome)
        print(f"check: {name} {'passed' if not outcome[1] else 'FAILED'} in {outcome[2]:.0f} s, log {outcome[5]}",
              flush=True)

    print("\nsummary")
    for name, status, seconds, detail, results, log_path in outcomes:
        print(f"  {'pass' if not status else 'FAIL'}  {name:22} {seconds:6.0f} s  {detail}")
        if status:
            for line in [line for line in results if "FAIL" in line and line != detail][:5]:
                print(f"        {line}")
    failed = sum(1 for outcome in outcomes if outcome[1])
    print(f"{len(outcomes) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
