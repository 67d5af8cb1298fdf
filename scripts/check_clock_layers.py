#!/usr/bin/env python3
"""Lists the routing layers of every clock net of a routed DEF, and fails where a net above the leaf level has
wire below M5 other than for pin access.

A clock net is one that the DEF marks USE CLOCK. A leaf net drives a clock pin of a register or a macro directly
(a pin that the LEF marks USE CLOCK on a cell that is no clock gate, or any pin of a block). Every other clock net
lies above the leaf level, also one that feeds only clock gates, and a gate's output that feeds buffers. Pin access is wire and vias below M5 whose ends both lie within --access-um of the outline of one cell
that the net connects, or of one of its port pins: the stack of short jogs and vias that leads from a cell's M1 or
M2 pin up to M5. Vias count on their lower metal.

The listing gives each net's clock port, its depth below that port and its driving cell, and splits the wire below
M5 into pin access and the rest. The excerpt (--excerpt) holds the trunk, one branch and one leaf net of one clock.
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


# LEF: cell sizes, clock pins, output pins, blocks and via layers
GATE = re.compile(r"^ICG")


def read_lefs(paths):
    sizes, clock_pins, output_pins, blocks, vias = {}, set(), set(), set(), {}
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
                elif macro and pin and fields[:2] == ["DIRECTION", "OUTPUT"]:
                    output_pins.add((macro, pin))
                elif via and fields[0] == "LAYER" and metal_index(fields[1]) is not None:
                    vias[via].add(metal_index(fields[1]))
    return sizes, clock_pins, output_pins, blocks, vias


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
    parser.add_argument("--excerpt", help="file for the trunk, one branch and one leaf net of the main clock")
    options = parser.parse_args()

    sizes, clock_pins, output_pins, blocks, vias = read_lefs(options.lefs)
    lowest = metal_index(options.lowest_upper_layer)
    units = 1000
    components, ports, port_directions, nets = {}, {}, {}, []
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
            if "DIRECTION" in tokens:
                port_directions[name] = tokens[tokens.index("DIRECTION") + 1]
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
    access_totals = collections.Counter()
    records = []
    unrouted = []
    for name, connections, routes in nets:
        boxes = []
        leaf = False
        driver = None
        for instance, pin in connections:
            if instance == "PIN":
                boxes += ports.get(pin, [])
                if port_directions.get(pin) == "INPUT":
                    driver = ("PIN", pin)
                continue
            if instance not in components:
                faults.append(f"{name}: {instance} is not placed")
                continue
            master = components[instance][0]
            boxes.append(cell_box(instance))
            if ((master, pin) in clock_pins and not GATE.match(master)) or master in blocks:
                leaf = True
            if (master, pin) in output_pins:
                driver = (instance, pin)
        lengths = collections.Counter()
        access = collections.Counter()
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
            if layer >= lowest:
                continue
            length = (abs(end[0] - start[0]) + abs(end[1] - start[1])) / units
            if any(box_distance(box, start) <= reach and box_distance(box, end) <= reach for box in boxes):
                access[layer] += length
            else:
                stray[layer] += length
                stray["items"] += 1
        if not routes:
            unrouted.append(name)
        (leaf_totals if leaf else upper_totals).update(lengths)
        if not leaf:
            access_totals.update(access)
        if stray["items"] and not leaf:
            below = layer_text({key: value for key, value in stray.items() if key != "items"})
            faults.append(f"{name}: {stray['items']} pieces of wire or vias below {options.lowest_upper_layer} "
                          f"away from its pins ({below} um)")
        records.append({"name": name, "leaf": leaf, "driver": driver, "pins": len(connections), "lengths": lengths,
                        "access": access, "other": {key: value for key, value in stray.items() if key != "items"},
                        "pieces": stray["items"], "connections": connections})

    for name in unrouted:
        faults.append(f"{name}: no routed wire")

    # clock tree order
    # Each net hangs below the clock net at an input of its driving cell, up to the net of a clock port.
    feeding = {}
    for record in records:
        for instance, pin in record["connections"]:
            if instance != "PIN" and (components.get(instance, ("",))[0], pin) not in output_pins:
                feeding.setdefault(instance, record["name"])
    by_name = {record["name"]: record for record in records}
    for record in records:
        chain = [record["name"]]
        while True:
            driver = by_name[chain[-1]]["driver"]
            parent = feeding.get(driver[0]) if driver and driver[0] != "PIN" else None
            if parent is None or parent in chain:
                break
            chain.append(parent)
        root = by_name[chain[-1]]["driver"]
        record["clock"] = root[1] if root and root[0] == "PIN" else "-"
        record["depth"] = len(chain) - 1
        record["chain"] = chain[::-1]

    lowest_name = options.lowest_upper_layer
    header = (f"# clock nets of {{}}\n"
              f"# name, level (upper lies above the leaf level), clock port, nets between it and the port, driving "
              f"cell, pins, then wire in um: all wire by layer, pin access below {lowest_name} (within "
              f"{options.access_um:g} um of a connected cell or port), and other wire below {lowest_name}\n")
    lines = [listing_line(record, components, lowest_name) for record in records]
    os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
    with open(options.out, "w") as stream:
        stream.write(header.format(options.def_path))
        stream.write("\n".join(lines) + "\n")
    if options.excerpt:
        write_excerpt(options.excerpt, header.format(os.path.basename(options.def_path)), records, components,
                      lowest_name)

    upper = sum(1 for record in records if not record["leaf"])
    print(f"clock layers: {len(nets)} clock nets, {upper} above the leaf level, {len(nets) - upper} leaf nets; "
          f"listing in {options.out}")
    print("clock layers: wire above the leaf level by layer (um): "
          + " ".join(f"M{layer}={upper_totals[layer]:.0f}" for layer in sorted(upper_totals)))
    print(f"clock layers: pin access below {lowest_name} above the leaf level (um): "
          + " ".join(f"M{layer}={access_totals[layer]:.1f}" for layer in sorted(access_totals)))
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


def layer_text(lengths):
    return " ".join(f"M{layer}={lengths[layer]:.2f}" for layer in sorted(lengths)) or "-"


def listing_line(record, components, lowest_name):
    driver = record["driver"]
    if driver is None:
        cell = "-"
    elif driver[0] == "PIN":
        cell = "port"
    else:
        cell = components[driver[0]][0]
    line = (f"{record['name']:28} {'leaf' if record['leaf'] else 'upper':5} {record['clock']:5} "
            f"depth={record['depth']:<2} {cell:22} pins={record['pins']:<3} wire: {layer_text(record['lengths'])}"
            f" | access<{lowest_name}: {layer_text(record['access'])} | other<{lowest_name}: "
            f"{layer_text(record['other'])}")
    if record["pieces"] and not record["leaf"]:
        line += f" | outside_pin_access: {record['pieces']} pieces"
    return line


# excerpt: the trunk, one branch and one leaf net of the clock with the most nets
# The leaf is the one with the most pins and the branch the upper net that feeds it. The trunk is the net between
# them and the port with the most wire on the highest layer that any of them uses.
def write_excerpt(path, header, records, components, lowest_name):
    clocks = collections.Counter(record["clock"] for record in records if record["clock"] != "-")
    if not clocks:
        sys.exit("FAIL clock layers: no clock net reaches a clock port, so there is no tree to excerpt")
    clock = clocks.most_common(1)[0][0]
    leaves = [record for record in records if record["clock"] == clock and record["leaf"]]
    if not leaves:
        sys.exit(f"FAIL clock layers: {clock} has no leaf net")
    leaf = max(leaves, key=lambda record: (record["pins"], record["name"]))
    by_name = {record["name"]: record for record in records}
    chain = [by_name[name] for name in leaf["chain"]]
    top = max((layer for record in chain for layer in record["lengths"]), default=0)
    trunk = max(chain[:-1] or chain, key=lambda record: record["lengths"].get(top, 0.0))
    branch = chain[-2] if len(chain) > 1 else None
    picked = [("trunk", trunk)] + ([("branch", branch)] if branch not in (None, trunk) else []) + [("leaf", leaf)]
    with open(path, "w") as stream:
        stream.write(header)
        stream.write(f"# nets from port {clock} to leaf net {leaf['name']}: "
                     + ", ".join(record["name"] for record in chain) + "\n")
        for role, record in picked:
            stream.write(f"{role:7} {listing_line(record, components, lowest_name)}\n")


if __name__ == "__main__":
    main()
