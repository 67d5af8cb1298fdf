#!/usr/bin/env python3
"""Lists the routing layers of every clock net of a routed DEF, and fails where a net above the leaf level has
wire below M5 other than for pin access.

A clock net is one that the DEF marks USE CLOCK. A leaf net drives a clock pin of a flop, a clock gate or a macro
directly (a pin that the LEF marks USE CLOCK, or any pin of a block); every other clock net lies above the leaf
level. Pin access is wire and vias below M5 whose ends both lie within --access-um of the outline of one cell
that the net connects, or of one of its port pins: the stack of short jogs and vias that leads from a cell's M1 or
M2 pin up to M5. Vias count on their lower metal.
"""

import argparse
import collections
import math
import os
import re
import sys

ROTATED = {"E", "W", "FE", "FW"}


def metal_index(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


# LEF: cell sizes, clock pins, blocks and via layers
def read_lefs(paths):
    sizes, clock_pins, blocks, vias = {}, set(), set(), {}
    for path in paths:
        macro = pin = via = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    macro = fields[1]
                elif fields[0] == "VIA" and len(fields) >= 2 and macro is None:
                    via = fields[1]
                    vias[via] = set()
                elif fields[0] == "END" and len(fields) == 2:
                    if fields[1] == macro:
                        macro = pin = None
                    elif fields[1] == via:
                        via = None
                    elif fields[1] == pin:
                        pin = None
                elif macro and fields[0] == "CLASS" and len(fields) >= 2 and fields[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and fields[0] == "SIZE":
                    sizes[macro] = (float(fields[1]), float(fields[3]))
                elif macro and fields[0] == "PIN":
                    pin = fields[1]
                elif macro and pin and fields[:2] == ["USE", "CLOCK"]:
                    clock_pins.add((macro, pin))
                elif via and fields[0] == "LAYER" and metal_index(fields[1]) is not None:
                    vias[via].add(metal_index(fields[1]))
    return sizes, clock_pins, blocks, vias


# DEF statements, each up to its semicolon, by section
def def_statements(path):
    section = None
    pending = []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[0] in ("COMPONENTS", "PINS", "NETS", "VIAS", "SPECIALNETS"):
                    section = fields[0]
                elif fields[0] == "UNITS":
                    yield "UNITS", fields
                continue
            if fields[:2] == ["END", section]:
                section = None
                continue
            pending += fields
            if pending[-1] == ";":
                yield section, pending
                pending = []


def point_value(token, previous):
    return previous if token == "*" else int(token)


def read_routes(tokens, start):
    """Wire segments and points of a net's ROUTED part, as (metal, (x1, y1), (x2, y2)) items."""
    items = []
    index = start
    while index < len(tokens) and tokens[index] not in ("+", ";"):
        if tokens[index] in ("ROUTED", "NEW"):
            index += 1
            layer = metal_index(tokens[index])
            index += 1
            last = None
            while index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
                token = tokens[index]
                if token == "(":
                    x = point_value(tokens[index + 1], last[0] if last else 0)
                    y = point_value(tokens[index + 2], last[1] if last else 0)
                    close = tokens.index(")", index)
                    point = (x, y)
                    items.append((layer, last or point, point))
                    last = point
                    index = close + 1
                elif token == "RECT":
                    close = tokens.index(")", index)
                    if last:
                        items.append((layer, last, last))
                    index = close + 1
                elif token == "VIRTUAL":
                    close = tokens.index(")", index)
                    x, y = int(tokens[index + 2]), int(tokens[index + 3])
                    last = (x, y)
                    index = close + 1
                elif token in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
                    index += 2
                elif token == "TAPER":
                    index += 1
                else:
                    items.append(("via", token, last))
                    index += 1
        else:
            index += 1
    return items, index


def box_distance(box, point):
    x, y = point
    dx = max(box[0] - x, 0, x - box[2])
    dy = max(box[1] - y, 0, y - box[3])
    return math.hypot(dx, dy)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--lowest-upper-layer", default="M5")
    parser.add_argument("--access-um", type=float, default=1.0)
    parser.add_argument("--out", required=True, help="file for the listing of each clock net")
    options = parser.parse_args()

    sizes, clock_pins, blocks, vias = read_lefs(options.lefs)
    lowest = metal_index(options.lowest_upper_layer)
    units = 1000
    components, ports, nets = {}, {}, []
    for section, tokens in def_statements(options.def_path):
        if section == "UNITS":
            units = int(tokens[3])
        elif section == "VIAS":
            name = tokens[1]
            vias[name] = {metal_index(token) for token in tokens if metal_index(token) is not None}
        elif section == "COMPONENTS":
            name, master = tokens[1], tokens[2]
            for keyword in ("PLACED", "FIXED", "COVER"):
                if keyword in tokens:
                    at = tokens.index(keyword)
                    components[name] = (master, int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
        elif section == "PINS":
            name = tokens[1]
            boxes = []
            layer_at = [i for i, token in enumerate(tokens) if token == "LAYER"]
            placed = [i for i, token in enumerate(tokens) if token in ("PLACED", "FIXED")]
            if layer_at and placed:
                x, y = int(tokens[placed[0] + 2]), int(tokens[placed[0] + 3])
                at = layer_at[0]
                # The pin's shape may be turned, so its box is taken square, as far out as its largest extent.
                extent = max(abs(int(tokens[at + offset])) for offset in (3, 4, 7, 8))
                boxes.append((x - extent, y - extent, x + extent, y + extent))
            ports[name] = boxes
        elif section == "NETS":
            if "USE" not in tokens or tokens[tokens.index("USE") + 1] != "CLOCK":
                continue
            name = tokens[1]
            connections = []
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                connections.append((tokens[index + 1], tokens[index + 2]))
                index += 4
            routes = []
            if "ROUTED" in tokens:
                routes, _ = read_routes(tokens, tokens.index("ROUTED"))
            nets.append((name, connections, routes))

    if not nets:
        print(f"FAIL clock layers: {options.def_path} has no net marked USE CLOCK")
        sys.exit(1)

    def cell_box(instance):
        master, x, y, orient = components[instance]
        width, height = sizes[master]
        if orient in ROTATED:
            width, height = height, width
        return (x, y, x + round(width * units), y + round(height * units))

    reach = options.access_um * units
    faults = []
    upper_totals = collections.Counter()
    leaf_totals = collections.Counter()
    lines = []
    unrouted = []
    for name, connections, routes in nets:
        boxes = []
        leaf = False
        for instance, pin in connections:
            if instance == "PIN":
                boxes += ports.get(pin, [])
                continue
            if instance not in components:
                faults.append(f"{name}: {instance} is not placed")
                continue
            master = components[instance][0]
            boxes.append(cell_box(instance))
            if (master, pin) in clock_pins or master in blocks:
                leaf = True
        lengths = collections.Counter()
        stray = collections.Counter()
        for item in routes:
            if item[0] == "via":
                _, via, point = item
                metals = vias.get(via)
                if not metals or point is None:
                    faults.append(f"{name}: via {via} has no known layers")
                    continue
                layer, start, end = min(metals), point, point
            else:
                layer, start, end = item
                lengths[layer] += (abs(end[0] - start[0]) + abs(end[1] - start[1])) / units
            if leaf or layer >= lowest:
                continue
            if not any(box_distance(box, start) <= reach and box_distance(box, end) <= reach for box in boxes):
                stray[layer] += (abs(end[0] - start[0]) + abs(end[1] - start[1])) / units
                stray["items"] += 1
        if not routes:
            unrouted.append(name)
        level = "leaf" if leaf else "upper"
        (leaf_totals if leaf else upper_totals).update(lengths)
        layer_text = " ".join(f"M{layer}={lengths[layer]:.2f}" for layer in sorted(lengths))
        line = f"{name} {level} pins={len(connections)} {layer_text}"
        if stray["items"]:
            below = " ".join(f"M{layer}={stray[layer]:.2f}" for layer in sorted(k for k in stray if k != "items"))
            line += f" outside_pin_access: {stray['items']} pieces {below}"
            faults.append(f"{name}: {stray['items']} pieces of wire or vias below {options.lowest_upper_layer} "
                          f"away from its pins ({below} um)")
        lines.append(line)

    for name in unrouted:
        faults.append(f"{name}: no routed wire")
    os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
    with open(options.out, "w") as stream:
        stream.write(f"# clock nets of {options.def_path}: name, level, pins, wire by layer in um; pin access "
                     f"within {options.access_um:g} um of a connected cell or port\n")
        stream.write("\n".join(lines) + "\n")

    upper = sum(1 for line in lines if " upper " in line)
    summary = " ".join(f"M{layer}={upper_totals[layer]:.0f}" for layer in sorted(upper_totals))
    print(f"clock layers: {len(nets)} clock nets, {upper} above the leaf level, {len(nets) - upper} leaf nets; "
          f"listing in {options.out}")
    print(f"clock layers: wire above the leaf level by layer (um): {summary}")
    print("clock layers: leaf wire by layer (um): "
          + " ".join(f"M{layer}={leaf_totals[layer]:.0f}" for layer in sorted(leaf_totals)))
    if faults:
        for fault in faults[:20]:
            print(f"FAIL clock layers: {fault}")
        if len(faults) > 20:
            print(f"FAIL clock layers: {len(faults) - 20} more")
        sys.exit(1)
    print(f"PASS clock layers: every net above the leaf level keeps below {options.lowest_upper_layer} "
          f"only to reach its pins")


if __name__ == "__main__":
    main()
