#!/usr/bin/env python3
"""Counts the standard cells of a netlist by threshold flavour and fails if the SLVT share is over the limit."""

import argparse
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
# Taps and fillers are no logic and have no threshold that matters, so they stay out of the share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_flavours(path):
    counts = {"R": 0, "L": 0, "SL": 0}
    with open(path) as stream:
        for line in stream:
            match = INSTANCE.match(line)
            if not match or PHYSICAL.match(match.group(1)):
                continue
            flavour = FLAVOUR.search(match.group(1))
            if flavour:
                counts[flavour.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    options = parser.parse_args()

    counts = count_flavours(options.netlist)
    total = sum(counts.values())
    if not total:
        sys.exit(f"FAIL slvt share: no standard cells found in {options.netlist}")
    shares = {flavour: 100.0 * count / total for flavour, count in counts.items()}
    print(f"slvt share: {total} cells, SLVT {counts['SL']} ({shares['SL']:.2f}%), "
          f"LVT {counts['L']} ({shares['L']:.2f}%), RVT {counts['R']} ({shares['R']:.2f}%)")
    if shares["SL"] > options.limit_pct:
        print(f"FAIL slvt share: {shares['SL']:.2f}% is over the limit of {options.limit_pct:g}%")
        sys.exit(1)
    print(f"PASS slvt share: {shares['SL']:.2f}% is within {options.limit_pct:g}%")


if __name__ == "__main__":
    main()
