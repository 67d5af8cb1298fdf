"""Write a copy of a netlist with one pin of one chain's flop reconnected, as a case the scan check must fail."""

import argparse
import json
import pathlib
import re
import sys

from netlist import Netlist, TraceError, cell_outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--cells", required=True, type=pathlib.Path)
    parser.add_argument("--case", required=True, type=pathlib.Path)
    parser.add_argument("--output", required=True, type=pathlib.Path)
    args = parser.parse_args()

    case = json.loads(args.case.read_text())
    text = args.netlist.read_text()
    try:
        flops, _ = Netlist(text, cell_outputs(args.cells.read_text())).chain(case["chain"])
    except TraceError as error:
        sys.exit(f"scan case: {error}")
    if not 0 <= case["position"] < len(flops):
        sys.exit(f"scan case: chain {case['chain']} has only {len(flops)} flops")

    flop = flops[case["position"]]
    start, end = flop.span
    statement = text[start:end]
    pin = re.compile(rf"\.{case['pin']}\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    if not pin.search(statement):
        sys.exit(f"scan case: {flop.name} has no pin {case['pin']}")
    statement = pin.sub(lambda _: f".{case['pin']}({case['net']})", statement, count=1)
    args.output.write_text(text[:start] + statement + text[end:])
    print(f"scan case {args.case.stem}: {case['description']} ({flop.name}, {case['pin']} to {case['net']})")


if __name__ == "__main__":
    main()
