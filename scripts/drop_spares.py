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

SPARE = re.compile(r"^spare_(g\d+)_\w+$")
OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK"}
SCAN_BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
TRACE_LIMIT = 256
TOKEN = re.compile(r"""(?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
    |(?P<name>\\\S+|[A-Za-z_][\w$]*)
    |(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    |(?P<symbol>[()\[\],;.:={}#])
    |(?P<bad>.)""", re.S | re.X)


class ParseError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, start, end):
        self.cell, self.name, self.start, self.end = cell, name, start, end
        # pin to [(net, raw text, start, end)], one entry for each bit of a concatenation
        self.pins = {}

    def net(self, pin):
        references = self.pins.get(pin) or []
        return references[0][0] if len(references) == 1 else None

    def raw(self, pin):
        return self.pins[pin][0][1]


def parse(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        if match.lastgroup == "skip":
            continue
        if match.lastgroup == "bad":
            line = text.count("\n", 0, match.start()) + 1
            raise ParseError(f"{path}: line {line}: cannot parse '{match.group()}'")
        tokens.append((match.lastgroup, match.group(), match.start(), match.end()))
    tokens.append(("end", "", len(text), len(text)))
    position = 0

    def fail(message):
        line = text.count("\n", 0, tokens[position][2]) + 1
        raise ParseError(f"{path}: line {line}: {message}")

    def take(expected=None, kind=None):
        nonlocal position
        token = tokens[position]
        if (expected is not None and token[1] != expected) or (kind is not None and token[0] != kind):
            fail(f"expected {expected or kind}, found '{token[1]}'")
        position += 1
        return token

    def plain(value):
        return value[1:] if value.startswith("\\") else value

    def reference():
        """(net, raw text, start, end) of a name, a bit of a bus or a constant."""
        kind, value, start, end = tokens[position]
        if kind == "number":
            take()
            return value, value, start, end
        take(kind="name")
        net = plain(value)
        if tokens[position][1] == "[":
            take("[")
            bit = take(kind="number")[1]
            end = take("]")[3]
            net = f"{net}[{bit}]"
        return net, text[start:end], start, end

    instances, outputs, assigned = [], set(), set()
    take("module")
    take(kind="name")
    take("(")
    while tokens[position][1] != ")":
        take(kind="name")
        if tokens[position][1] == ",":
            take(",")
    take(")")
    take(";")
    while tokens[position][1] != "endmodule":
        keyword = tokens[position][1]
        if keyword in ("input", "output", "inout", "wire"):
            take()
            bits = [None]
            if tokens[position][1] == "[":
                take("[")
                high = int(take(kind="number")[1])
                take(":")
                low = int(take(kind="number")[1])
                take("]")
                bits = range(min(high, low), max(high, low) + 1)
            while True:
                name = plain(take(kind="name")[1])
                if keyword in ("output", "inout"):
                    outputs.update(name if bit is None else f"{name}[{bit}]" for bit in bits)
                if tokens[position][1] != ",":
                    break
                take(",")
            take(";")
        elif keyword == "assign":
            take()
            reference()
            take("=")
            assigned.add(reference()[0])
            take(";")
        elif tokens[position][0] == "name":
            start = tokens[position][2]
            cell = take()[1]
            name = plain(take(kind="name")[1])
            instance = Instance(cell, name, start, None)
            take("(")
            while tokens[position][1] != ")":
                take(".")
                pin = take(kind="name")[1]
                take("(")
                parts = []
                if tokens[position][1] == "{":
                    take("{")
                    parts.append(reference())
                    while tokens[position][1] == ",":
                        take(",")
                        parts.append(reference())
                    take("}")
                elif tokens[position][1] != ")":
                    parts.append(reference())
                take(")")
                instance.pins[pin] = parts
                if tokens[position][1] == ",":
                    take(",")
            take(")")
            instance.end = take(";")[3]
            instances.append(instance)
        else:
            fail(f"cannot parse '{keyword}'")
    take("endmodule")
    if tokens[position][0] != "end":
        fail("holds more than one module")
    return instances, outputs, assigned


def main():
    path = sys.argv[1]
    with open(path) as stream:
        text = stream.read()
    try:
        instances, outputs, assigned = parse(text, path)
    except ParseError as error:
        sys.exit(f"drop_spares: {error}")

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
