"""Trace the scan chains of a gate netlist and write their lengths and inversions for the shift bench."""

import argparse
import pathlib
import sys

from netlist import Netlist, TraceError, cell_outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--cells", required=True, type=pathlib.Path, help="cell models, for the cells' output pins")
    parser.add_argument("--chains", required=True, type=int)
    parser.add_argument("--plusargs", required=True, type=pathlib.Path, help="file of plusargs for the bench")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist.read_text(), cell_outputs(args.cells.read_text()))
        plusargs = [f"+scan_chains={args.chains}"]
        lengths = []
        odd = []
        traced = set()
        for index in range(args.chains):
            flops, inversions = netlist.chain(index)
            if not flops:
                raise TraceError(f"chain {index} holds no flop")
            clocks = sorted({netlist.clock_port(flop) for flop in flops})
            if len(clocks) != 1:
                raise TraceError(f"chain {index} mixes the clocks {' and '.join(clocks)}")
            repeated = traced.intersection(flop.name for flop in flops)
            if repeated:
                raise TraceError(f"chain {index} shares {len(repeated)} flops with another chain")
            traced.update(flop.name for flop in flops)
            plusargs += [f"+scan_length_{index}={len(flops)}", f"+scan_invert_{index}={inversions % 2}"]
            lengths.append(len(flops))
            if inversions % 2:
                odd.append(str(index))
            print(f"chain {index:2d}: {len(flops):5d} flops on {clocks[0]}, {inversions} inversions, parity {inversions % 2}")
    except TraceError as error:
        sys.exit(f"TRACE FAIL: {error}")

    # Every scan flop of the netlist must lie on some chain.
    stranded = [instance.name for instance in netlist.instances.values()
                if instance.cell.startswith("SDF") and instance.name not in traced]
    if stranded:
        sys.exit(f"TRACE FAIL: {len(stranded)} scan flops lie on no chain, first {stranded[0]}")

    args.plusargs.write_text("\n".join(plusargs) + "\n")
    print(f"TRACE PASS: {args.chains} chains of {min(lengths)} to {max(lengths)} flops, {len(traced)} in all, "
          f"odd parity on chains {' '.join(odd) if odd else 'none'}")


if __name__ == "__main__":
    main()
