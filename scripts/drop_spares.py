#!/usr/bin/env python3
"""Takes the spare cells out of a flat Verilog netlist for the equivalence check, joining each scan chain across
its spare flops.

The spare flops hold no state of the RTL, and with scan_en at 0 nothing reads them, so the check pairs the
remaining registers one to one. Each spare flop's scan output is replaced by its scan input wherever it is read.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(spare_\w+)\s*\((.*?)\);\s*\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    netlist = sys.argv[1]
    with open(netlist) as stream:
        text = stream.read()

    spares = list(INSTANCE.finditer(text))
    if not spares:
        sys.exit(f"drop_spares: {netlist} has no spare cell")
    scan_outputs = {}
    tie_nets = set()
    for match in spares:
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if cell.startswith("SDF"):
            if "QN" not in pins or "SI" not in pins:
                sys.exit(f"drop_spares: spare flop {name} has no scan input or output")
            scan_outputs[pins["QN"]] = pins["SI"]
        elif cell.startswith("TIELO"):
            tie_nets.add(pins["L"])

    # A run of neighbouring spare flops in one chain is joined across all of them.
    def source(net):
        seen = set()
        while net in scan_outputs:
            if net in seen:
                sys.exit(f"drop_spares: the spare flops on {net} form a loop")
            seen.add(net)
            net = scan_outputs[net]
        return net

    kept = INSTANCE.sub("", text)
    if INSTANCE.search(kept):
        sys.exit("drop_spares: spare cells are left after the removal")
    for net in tie_nets:
        if re.search(rf"\(\s*{re.escape(net)}\s*\)", kept):
            sys.exit(f"drop_spares: {net}, a spare tie net, has a load outside the spares")
    for net in scan_outputs:
        if re.search(rf"\bassign\b[^;]*[=\s]{re.escape(net)}\s*;", kept):
            sys.exit(f"drop_spares: {net}, a spare flop's output, drives a port")

    joined = 0

    def replace(match):
        nonlocal joined
        pin, net = match.group(1), match.group(2).strip()
        if net not in scan_outputs:
            return match.group(0)
        joined += 1
        driver = source(net)
        # An escaped name ends at white space.
        if driver.startswith("\\"):
            driver += " "
        return f".{pin}({driver})"

    kept = PIN.sub(replace, kept)
    sys.stdout.write(kept)
    print(f"drop_spares: {len(spares)} spare cells taken out, {len(scan_outputs)} flops, {joined} scan inputs joined",
          file=sys.stderr)


if __name__ == "__main__":
    main()
