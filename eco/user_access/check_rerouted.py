#!/usr/bin/env python3
"""Holds a metal-only ECO's changed nets to the ECO script's list.

The nets whose DEF entries differ between the start and the final layout must be exactly the listed ones, every
other line of the two NETS sections must match, and sign-off's count of rerouted nets, where its report is given,
must equal the list's length.
"""

import argparse
import json
import re
import sys


def nets(path):
    with open(path) as stream:
        lines = stream.read().split("\n")
    start = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.strip() == "END NETS"), None)
    if start is None or end is None or end < start:
        raise ValueError(f"{path}: no NETS section")
    entries = {}
    name = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            name = match.group(1)
            if name in entries:
                raise ValueError(f"{path}: net {name} stands twice")
            entries[name] = []
        elif name is None:
            raise ValueError(f"{path}: unparsed line {line!r}")
        entries[name].append(line)
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the layout's DEF before the ECO")
    parser.add_argument("--final", required=True, help="the ECO's final DEF")
    parser.add_argument("--nets", required=True, help="the ECO script's list of changed nets")
    parser.add_argument("--report", help="sign-off's report.json of the ECO's configuration")
    args = parser.parse_args()

    try:
        with open(args.nets) as stream:
            listed = [line.strip() for line in stream if line.strip()]
        before = nets(args.start)
        after = nets(args.final)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL rerouted nets: {error}")
    faults = []
    if len(set(listed)) != len(listed) or not listed:
        faults.append("the list of changed nets is empty or names a net twice")
    changed = {name for name in set(before) | set(after) if before.get(name) != after.get(name)}
    removed = sorted(set(before) - set(after))
    if removed:
        faults.append(f"{len(removed)} nets of the start are gone, first {removed[0]}")
    unlisted = sorted(changed - set(listed))
    if unlisted:
        faults.append(f"{len(unlisted)} nets changed that the list does not name: {' '.join(unlisted[:5])}")
    untouched = sorted(set(listed) - changed)
    if untouched:
        faults.append(f"{len(untouched)} listed nets are unchanged: {' '.join(untouched[:5])}")
    figure = None
    if args.report:
        try:
            with open(args.report) as stream:
                figure = json.load(stream)["checks"]["frozen"]["figures"]["nets_rerouted"]["value"]
        except (OSError, KeyError, TypeError, ValueError) as error:
            sys.exit(f"FAIL rerouted nets: no rerouted-net figure in {args.report} ({error})")
        if figure != len(listed):
            faults.append(f"sign-off counts {figure} rerouted nets against {len(listed)} in the list")
    if faults:
        for fault in faults:
            print(f"rerouted nets: {fault}")
        sys.exit(f"FAIL rerouted nets: {len(faults)} faults")
    counted = f", sign-off's figure {figure}" if figure is not None else ""
    print(f"PASS rerouted nets: {len(changed)} nets changed, each in the list of {len(listed)}, "
          f"{len(set(before) - changed)} kept line for line{counted}")


if __name__ == "__main__":
    main()
