#!/usr/bin/env python3
"""Splits sign-off's power of each instance into the parts of the run records: registers by unit, the clock
tree with its gates, combinational cells, macros and leakage."""

import argparse
import csv
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent / "sim"))
from netlist import BUFFER, CLOCK_GATE, INVERTER, Netlist, TraceError, cell_outputs  # noqa: E402

FLOP = re.compile(r"^(DFF|SDF)")
MACRO = re.compile(r"^fake(ram|regfile)")

# register groups of the plan, by instance name, first match
GROUPS = [
    ("bank queues", re.compile(r"^bank\[\d+\]\.u_bank\.u_queue\.")),
    ("bank pipelines", re.compile(r"^bank\[\d+\]\.u_bank\.u_pipe_\d\.")),
    ("counter read-back words", re.compile(r"^bank\[\d+\]\.u_bank\.")),
    ("walker", re.compile(r"^u_walker\.")),
    ("completion FIFO", re.compile(r"^u_cmpl_out\.")),
    ("AHB-Lite, lanes and the rest", re.compile(r".")),
]


def clock_cells(netlist, sinks):
    """Buffers, inverters and gates between the clock ports and the given clock pins."""
    found = set()
    for instance in sinks:
        net = instance.pins.get("CLK")
        for _ in range(64):
            if net is None:
                break
            driver = netlist.driver(net)
            if driver is None:
                break
            cell = driver[0]
            if cell.name in found:
                break
            if BUFFER.match(cell.cell) or INVERTER.match(cell.cell):
                found.add(cell.name)
                net = cell.pins.get("A")
            elif CLOCK_GATE.match(cell.cell):
                found.add(cell.name)
                net = cell.pins.get("CLK")
            else:
                raise TraceError(f"the clock of {instance.name} passes through {cell.cell} {cell.name}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, type=pathlib.Path, help="sign-off's power/instances.tsv")
    parser.add_argument("--netlist", required=True, type=pathlib.Path, help="the final netlist of the same run")
    parser.add_argument("--cells", required=True, type=pathlib.Path, help="cell models, for the cells' output pins")
    parser.add_argument("--macro-mw", nargs="+", required=True, metavar="NAME MW",
                        help="stated power of each macro, which sign-off adds to its Liberty power")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist.read_text(), cell_outputs(args.cells.read_text()))
        sinks = [instance for instance in netlist.instances.values()
                 if FLOP.match(instance.cell) or MACRO.match(instance.cell)]
        tree = clock_cells(netlist, sinks)
    except (OSError, TraceError) as error:
        sys.exit(f"FAIL power parts: {error}")

    if len(args.macro_mw) % 2:
        sys.exit("FAIL power parts: --macro-mw takes pairs of a macro and its power")
    stated_each = {name: float(value) for name, value in zip(args.macro_mw[::2], args.macro_mw[1::2])}
    stated = sum(stated_each.get(instance.cell, 0.0) for instance in netlist.instances.values())
    unknown = sorted({instance.cell for instance in netlist.instances.values()
                      if MACRO.match(instance.cell) and instance.cell not in stated_each})
    if unknown:
        sys.exit(f"FAIL power parts: no stated power for {unknown[0]}")

    parts = {"registers": 0.0, "clock tree with gates": 0.0, "combinational": 0.0, "macros (Liberty)": 0.0}
    groups = {name: [0, 0.0] for name, _ in GROUPS}
    leakage = 0.0
    total = 0.0
    rows = 0
    with open(args.instances) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            rows += 1
            name = row["instance"].replace("\\", "")
            power = 1000.0 * float(row["total_w"])
            leakage += 1000.0 * float(row["leakage_w"])
            total += power
            if MACRO.match(row["cell"]):
                parts["macros (Liberty)"] += power
            elif FLOP.match(row["cell"]):
                parts["registers"] += power
                for group, pattern in GROUPS:
                    if pattern.search(name):
                        groups[group][0] += 1
                        groups[group][1] += power
                        break
            elif row["instance"] in tree or name in tree or "\\" + row["instance"] in tree:
                parts["clock tree with gates"] += power
            else:
                parts["combinational"] += power
    if not rows:
        sys.exit(f"FAIL power parts: {args.instances} lists no instance")

    label = f" ({args.label})" if args.label else ""
    print(f"power by part{label}, mW")
    for part, value in parts.items():
        print(f"  {part:30s} {value:8.3f}")
    print(f"  {'stated macro power':30s} {stated:8.3f}")
    print(f"  {'total':30s} {total + stated:8.3f}")
    print(f"  {'leakage, within the parts':30s} {leakage:8.3f}")
    print(f"  clock tree cells traced: {len(tree)}")
    print(f"registers by group{label}: flops, mW")
    for group, (count, value) in groups.items():
        print(f"  {group:30s} {count:6d} {value:8.3f}")


if __name__ == "__main__":
    main()
