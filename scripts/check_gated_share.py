#!/usr/bin/env python3
"""Counts the flops behind register clock gates in a gate netlist, and fails below the required share."""

import argparse
import pathlib
import re
import statistics
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent / "sim"))
from netlist import BUFFER, CLOCK_GATE, INVERTER, Netlist, TraceError, cell_outputs  # noqa: E402

FLOP = re.compile(r"^(DFF|SDF)")
INDEX = re.compile(r"\[\d+\]")


def unit_of(name):
    return INDEX.sub("", name.lstrip("\\").split(".")[0])


def clock_path(netlist, flop):
    """The clock port of a flop and the clock gates on its way there, nearest first."""
    gates = []
    net = flop.pins.get("CLK")
    for _ in range(64):
        if net is None:
            raise TraceError(f"{flop.name} has no clock connection")
        found = netlist.driver(net)
        if found is None:
            return net, gates
        cell = found[0]
        if BUFFER.match(cell.cell) or INVERTER.match(cell.cell):
            net = cell.pins.get("A")
        elif CLOCK_GATE.match(cell.cell):
            gates.append(cell)
            net = cell.pins.get("CLK")
        else:
            raise TraceError(f"the clock of {flop.name} passes through {cell.cell} {cell.name}")
    raise TraceError(f"the clock of {flop.name} is too deep to trace")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--cells", required=True, type=pathlib.Path, help="cell models, for the cells' output pins")
    parser.add_argument("--clock", default="clk", help="clock port whose flops are counted")
    parser.add_argument("--min-share-pct", type=float, default=80.0)
    parser.add_argument("--min-flops", type=int, default=8, help="fewest flops that a register gate may drive")
    parser.add_argument("--gates", type=pathlib.Path, help="table of the register gates, written here")
    args = parser.parse_args()

    check = "gated share"
    try:
        netlist = Netlist(args.netlist.read_text(), cell_outputs(args.cells.read_text()))
        flops = [instance for instance in netlist.instances.values() if FLOP.match(instance.cell)]
        if not flops:
            raise TraceError("the netlist holds no flops")
        per_gate = {}
        units = {}
        clocks = {}
        for flop in flops:
            port, gates = clock_path(netlist, flop)
            clocks[port] = clocks.get(port, 0) + 1
            if port != args.clock:
                continue
            unit = units.setdefault(unit_of(flop.name), [0, 0])
            unit[0] += 1
            if gates:
                unit[1] += 1
                per_gate.setdefault(gates[0].name, []).append(flop)
    except (OSError, TraceError) as error:
        sys.exit(f"FAIL {check}: {error}")

    if args.clock not in clocks:
        sys.exit(f"FAIL {check}: no flop is clocked from port {args.clock}")
    total = clocks[args.clock]
    gated = sum(len(members) for members in per_gate.values())
    share = 100.0 * gated / total

    print(f"{'unit':24s} {'flops':>6s} {'gated':>6s} {'share':>6s}")
    for unit, (count, behind) in sorted(units.items()):
        print(f"{unit:24s} {count:6d} {behind:6d} {100.0 * behind / count:5.1f}%")
    for port, count in sorted(clocks.items()):
        print(f"flops on {port}: {count}")

    fanouts = sorted(len(members) for members in per_gate.values())
    small = sorted(name for name, members in per_gate.items() if len(members) < args.min_flops)
    if args.gates:
        args.gates.parent.mkdir(parents=True, exist_ok=True)
        rows = [f"{name}\t{len(members)}" for name, members in sorted(per_gate.items())]
        args.gates.write_text("gate\tflops\n" + "\n".join(rows) + "\n")
    if fanouts:
        print(f"register gates: {len(fanouts)}, flops per gate {fanouts[0]} to {fanouts[-1]}, "
              f"median {statistics.median(fanouts):g}")

    summary = f"{gated} of {total} {args.clock} flops ({share:.1f}%) behind {len(fanouts)} register gates"
    if share < args.min_share_pct:
        sys.exit(f"FAIL {check}: {summary}, below {args.min_share_pct:g}%")
    if small:
        sys.exit(f"FAIL {check}: {len(small)} register gates drive fewer than {args.min_flops} flops, first {small[0]}")
    print(f"GATED PASS: {summary}, each driving at least {args.min_flops}")


if __name__ == "__main__":
    main()
