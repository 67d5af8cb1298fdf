#!/usr/bin/env python3
"""Takes the unused spare cells out of a flat Verilog netlist for the equivalence check, joining each scan chain
across its unused spare flops.

An unused gate has every input on its group's tie-low net and drives nothing. An unused flop has D on that net
and a QN that reaches only scan inputs, so with scan_en at 0 nothing reads it. A tie cell goes when all it drives
goes too. Spares that an ECO took into use stay, and a spare that is neither unused nor wholly in use stops the run.
"""

import collections
import re
import sys

import netlist_reader

SPARE = re.compile(r"^spare_(g\d+)_\w+$")
OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK"}
SCAN_BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
TRACE_LIMIT = 256


def main():
    path = sys.argv[1]
    with open(path) as stream:
        text = stream.read()
    try:
        module = netlist_reader.read_modules(text, path, single=True)[0]
    except netlist_reader.ReadError as error:
        sys.exit(f"drop_spares: {error}")
    instances = module.instances
    outputs = {port for port, direction in module.ports.items() if direction in ("output", "inout")}
    assigned = {right.net for _left, right in module.assigns}

    # loads of each net
    by_name = {instance.name: instance for instance in instances}
    loads = collections.defaultdict(list)
    inputs_of = collections.defaultdict(set)
    for instance in instances:
        for pin, references in instance.pins.items():
            if pin in OUTPUT_PINS:
                continue
            inputs_of[instance.cell].add(pin)
            for net, *_rest in references:
                loads[net].append((instance.name, pin))
    for net in outputs:
        loads[net].append((None, f"port {net}"))
    for net in assigned:
        loads[net].append((None, "an assign"))

    def load_names(instance, pins):
        found = []
        for pin in pins:
            for net, *_rest in instance.pins.get(pin) or []:
                found += [load for load in loads.get(net, []) if load[0] != instance.name]
        return found

    def describe(items):
        text = ", ".join(sorted(f"{name} {pin}" if name else pin for name, pin in items)[:3])
        return text + (f" and {len(items) - 3} more" if len(items) > 3 else "")

    # spares by group
    spares = [instance for instance in instances if instance.name.startswith("spare_")]
    if not spares:
        sys.exit(f"drop_spares: {path} has no spare cell")
    failures = []
    groups = collections.defaultdict(list)
    for spare in spares:
        match = SPARE.match(spare.name)
        if match:
            groups[match.group(1)].append(spare)
        else:
            failures.append(f"{spare.name} names no spare group")
    tie_nets = {}
    for group, members in sorted(groups.items()):
        nets = {spare.net("L") for spare in members if spare.cell.startswith("TIELO")} - {None}
        if not nets:
            failures.append(f"group {group} has no tie-low cell on a net")
        tie_nets[group] = nets
    tie_group = {net: group for group, nets in tie_nets.items() for net in nets}

    def scan_only(net, path=()):
        """The first load of a flop's output that is no scan input, with the buffers on the way, or None."""
        if len(path) > TRACE_LIMIT:
            return "a buffer chain too deep to trace"
        for name, pin in loads.get(net, []):
            through = f" through {' '.join(path)}" if path else ""
            if name is None:
                if path and pin.startswith("port scan_out["):
                    continue
                return pin + through
            if pin == "SI":
                continue
            if pin == "A" and SCAN_BUFFER.match(by_name[name].cell):
                output = by_name[name].net("Y")
                found = scan_only(output, path + (name,)) if output else None
                if found:
                    return found
                continue
            return f"{name} {pin}{through}"
        return None

    # gates and flops
    dropped, used = set(), []
    chain_flops = {}
    for group, members in sorted(groups.items()):
        low = tie_nets[group]
        for spare in sorted(members, key=lambda item: item.name):
            if spare.cell.startswith(("TIELO", "TIEHI")):
                continue
            flop = spare.cell.startswith("SDF")
            pins = ["D"] if flop else sorted(inputs_of[spare.cell])
            if not pins:
                failures.append(f"{spare.name} has no input in the netlist")
                continue
            nets = {pin: spare.net(pin) for pin in pins}
            open_pins = [pin for pin, net in nets.items() if net is None]
            tied = [pin for pin, net in nets.items() if net in low]
            foreign = [f"{pin} on {net}" for pin, net in nets.items() if net in tie_group and net not in low]
            if open_pins:
                failures.append(f"{spare.name} has {' '.join(open_pins)} on no net")
            elif foreign:
                failures.append(f"{spare.name} has {', '.join(foreign)}, the tie-low net of another group")
            elif tied and len(tied) < len(pins):
                used_pins = ", ".join(f"{pin} on {nets[pin]}" for pin in pins if pin not in tied)
                failures.append(f"{spare.name} is partly in use, {' '.join(tied)} on its tie-low net and "
                                f"{used_pins}")
            elif not tied:
                used.append(spare.name)
            elif flop:
                if "QN" not in spare.pins or "SI" not in spare.pins or spare.net("SI") is None:
                    failures.append(f"spare flop {spare.name} has no scan input or output")
                    continue
                reader = scan_only(spare.net("QN")) if spare.net("QN") else None
                if reader:
                    failures.append(f"{spare.name} has D tied low and would be dropped, yet its QN reaches "
                                    f"{reader}, which is no scan input")
                    continue
                dropped.add(spare.name)
                if spare.net("QN"):
                    chain_flops[spare.net("QN")] = spare
            else:
                driven = load_names(spare, [pin for pin in spare.pins if pin in OUTPUT_PINS])
                if driven:
                    failures.append(f"{spare.name} has every input tied low and would be dropped, yet it drives "
                                    f"{describe(driven)}")
                    continue
                dropped.add(spare.name)

    # tie cells left driving only dropped cells
    for spare in spares:
        if spare.cell.startswith(("TIELO", "TIEHI")):
            driven = load_names(spare, [pin for pin in spare.pins if pin in OUTPUT_PINS])
            if all(name in dropped for name, _pin in driven):
                dropped.add(spare.name)
            else:
                used.append(spare.name)

    failures = list(dict.fromkeys(failures))
    if failures:
        for message in failures:
            print(f"drop_spares: {message}", file=sys.stderr)
        sys.exit(f"drop_spares: {len(failures)} spare fault{'s' if len(failures) > 1 else ''} in {path}, "
                 f"no netlist written")

    # A run of neighbouring spare flops in one chain is joined across all of them.
    def source(net):
        seen = set()
        while net in chain_flops:
            if net in seen:
                sys.exit(f"drop_spares: the spare flops on {net} form a loop")
            seen.add(net)
            net = chain_flops[net].net("SI")
        return net

    raw_of = {}
    for spare in chain_flops.values():
        raw_of[spare.net("SI")] = spare.raw("SI")
    edits = []
    for instance in instances:
        if instance.name in dropped:
            start = text.rfind("\n", 0, instance.start) + 1
            end = instance.end + 1 if text[instance.end:instance.end + 1] == "\n" else instance.end
            edits.append((start, end, ""))
            continue
        for pin, references in instance.pins.items():
            for net, _raw, start, end in references:
                if net in chain_flops:
                    driver = raw_of[source(net)]
                    # An escaped name ends at white space.
                    edits.append((start, end, driver + " " if driver.startswith("\\") else driver))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    sys.stdout.write(text)

    joined = len(edits) - len(dropped)
    flops = sum(1 for name in dropped if by_name[name].cell.startswith("SDF"))
    kept = f", {len(used)} in use kept ({' '.join(sorted(used)[:8])}{' ...' if len(used) > 8 else ''})" if used else ""
    print(f"drop_spares: {len(dropped)} of {len(spares)} spare cells taken out, {flops} flops, {joined} scan inputs "
          f"joined{kept}", file=sys.stderr)


if __name__ == "__main__":
    main()
