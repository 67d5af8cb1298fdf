#!/usr/bin/env python3
"""Flops and clock gates of the bank queue slots above a kept depth, counted in a synthesized netlist.

With a second netlist whose queues were synthesized at the kept depth, the script also prints the
difference in cells and area, which estimates the logic that the extra slots cost.
"""

import argparse
import collections
import pathlib
import re
import sys

# per-slot registers of mra_bank_queue: name -> how the flat bit index maps to a slot
# "rows" registers are [SLOTS][width], "ports" registers are [2][SLOTS].
SLOT_REGISTERS = {
    "valid_q": "rows",
    "before_read_q": "rows",
    "from_ahb_q": "rows",
    "clear_q": "rows",
    "row_q": "rows",
    "packets_q": "rows",
    "bytes_q": "rows",
    "target_q": "ports",
    "issued_q": "ports",
}
FLOP = re.compile(r"^bank\[(\d+)\]\.u_bank\.u_queue\.(\w+)\[(\d+)\]\$_")
SLOT_GATE = re.compile(r"^bank\[(\d+)\]\.u_bank\.u_queue\.slot\[(\d+)\]\.u_(\w+)_gate\.u_icg$")
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read_instances(path):
    """(cell type, instance name) of every instance in a flat gate netlist."""
    instances = []
    for line in pathlib.Path(path).read_text().splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            instances.append((match.group(1), match.group(2).lstrip("\\")))
    if not instances:
        sys.exit(f"queue_slot_cost: no instances in {path}")
    return instances


def read_areas(lefs):
    areas = {}
    for lef in lefs:
        macro = None
        for line in pathlib.Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                areas[macro] = float(words[1]) * float(words[3])
    return areas


def kind(cell):
    if cell.startswith(("DFF", "ASYNC_DFF", "SDF")):
        return "flop"
    if cell.startswith("ICG"):
        return "clock gate"
    return "logic"


def age_pair(index, depth):
    """Slots (a, b) of bit index of the age matrix, a < b, as mra_bank_queue numbers them."""
    for a in range(depth):
        for b in range(a + 1, depth):
            if a * depth - (a * (a + 1)) // 2 + b - a - 1 == index:
                return a, b
    sys.exit(f"queue_slot_cost: age bit {index} is outside a queue of {depth} slots")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist with the queues at full depth")
    parser.add_argument("--depth", type=int, default=12, help="slots of each queue in that netlist")
    parser.add_argument("--keep", type=int, required=True, help="slots kept; higher slots are counted")
    parser.add_argument("--reduced", help="netlist with the queues synthesized at the kept depth")
    parser.add_argument("--lefs", nargs="+", required=True, help="cell LEFs, for the areas")
    args = parser.parse_args()

    areas = read_areas(args.lefs)
    instances = read_instances(args.netlist)

    # bits of every per-slot register, to find its width
    bits = collections.Counter()
    for cell, name in instances:
        match = FLOP.match(name)
        if match:
            bits[(int(match.group(1)), match.group(2))] += 1

    counts = collections.defaultdict(collections.Counter)
    area = collections.Counter()
    for cell, name in instances:
        match = FLOP.match(name)
        if match:
            bank, register, index = int(match.group(1)), match.group(2), int(match.group(3))
            if register == "age_q":
                slot = max(age_pair(index, args.depth))
            elif register in SLOT_REGISTERS:
                total = bits[(bank, register)]
                if SLOT_REGISTERS[register] == "ports":
                    slot = index % args.depth
                else:
                    if total % args.depth:
                        sys.exit(f"queue_slot_cost: {register} of bank {bank} has {total} bits for {args.depth} slots")
                    slot = index // (total // args.depth)
            else:
                continue
            if slot >= args.keep:
                counts[bank][register] += 1
                area[bank] += areas.get(cell, 0.0)
            continue
        match = SLOT_GATE.match(name)
        if match and int(match.group(2)) >= args.keep:
            bank = int(match.group(1))
            counts[bank][f"{match.group(3)} clock gate"] += 1
            area[bank] += areas.get(cell, 0.0)
    if not counts:
        sys.exit("queue_slot_cost: no bank queue registers found")

    groups = sorted({group for bank in counts.values() for group in bank})
    banks = sorted(counts)
    print(f"slots {args.keep} to {args.depth - 1} of each bank queue, {len(banks)} banks")
    print(f"{'register':24} {'per bank':>9} {'all banks':>10}")
    for group in groups:
        per_bank = {counts[bank][group] for bank in banks}
        if len(per_bank) != 1:
            sys.exit(f"queue_slot_cost: banks differ in {group}: {sorted(per_bank)}")
        print(f"{group:24} {per_bank.pop():9d} {sum(counts[bank][group] for bank in banks):10d}")
    flops = [sum(count for group, count in counts[bank].items() if "clock gate" not in group) for bank in banks]
    print(f"{'flops':24} {flops[0]:9d} {sum(flops):10d}")
    print(f"{'area of these, um2':24} {area[banks[0]]:9.1f} {sum(area.values()):10.1f}")

    if args.reduced:
        full = collections.Counter(kind(cell) for cell, name in instances)
        reduced_instances = read_instances(args.reduced)
        reduced = collections.Counter(kind(cell) for cell, name in reduced_instances)
        full_area = collections.Counter()
        reduced_area = collections.Counter()
        for cell, name in instances:
            full_area[kind(cell)] += areas.get(cell, 0.0)
        for cell, name in reduced_instances:
            reduced_area[kind(cell)] += areas.get(cell, 0.0)
        print()
        print(f"difference to the netlist with {args.keep}-slot queues")
        print(f"{'cells':24} {'per bank':>9} {'all banks':>10} {'area, um2':>10}")
        for part in ("flop", "clock gate", "logic"):
            cells = full[part] - reduced[part]
            print(f"{part:24} {cells / len(banks):9.1f} {cells:10d} {full_area[part] - reduced_area[part]:10.1f}")
        cells = sum(full.values()) - sum(reduced.values())
        print(f"{'all':24} {cells / len(banks):9.1f} {cells:10d} "
              f"{sum(full_area.values()) - sum(reduced_area.values()):10.1f}")


if __name__ == "__main__":
    main()
