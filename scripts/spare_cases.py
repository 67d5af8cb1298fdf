#!/usr/bin/env python3
"""Builds the bad copies of tests/cases/spares and passes only where list_spares.py fails each for its reason."""

import argparse
import collections
import concurrent.futures
import json
import os
import re
import subprocess
import sys

import list_spares

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "spares", "cases.json")
LISTER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "list_spares.py")
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*")
CONNECTION = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)[ \t]*")


class CaseError(Exception):
    pass


# group removal

def spare_places(layout, kinds):
    """Placed spares as (group, kind, x, y, name)."""
    places = []
    for name, (_master, _status, x, y, _orient) in layout.components.items():
        match = list_spares.SPARE.match(name)
        if not match or x is None:
            continue
        found = [kind for kind in kinds if match.group(2).startswith(kind) and match.group(2)[len(kind):].isdigit()]
        if len(found) == 1:
            places.append((f"g{match.group(1)}", found[0], x, y, name))
    return places


def interior_groups(places, units):
    centres = {}
    for group in sorted({place[0] for place in places}):
        members = [place for place in places if place[0] == group]
        centres[group] = (sum(place[2] for place in members) / len(members),
                          sum(place[3] for place in members) / len(members))
    margin = units
    low_x, high_x = min(x for x, _ in centres.values()), max(x for x, _ in centres.values())
    low_y, high_y = min(y for _, y in centres.values()), max(y for _, y in centres.values())
    return [group for group, (x, y) in centres.items()
            if low_x + margin < x < high_x - margin and low_y + margin < y < high_y - margin]


def removal_effects(layout, places, kinds, groups):
    """For each group, the kind whose largest site distance its removal raises the most, with the new distance.
    Only rows within the old largest distance of a removed cell can change, so only those are traced again."""
    rows = layout.rows
    base = {}
    for kind in kinds:
        points = [(x, y, name) for _group, place_kind, x, y, name in places if place_kind == kind]
        per_row, worst = list_spares.kind_reach(rows, points)
        if worst is None:
            raise CaseError(f"no {kind} is placed, so no group removal can be measured")
        base[kind] = ([found[0] for found in per_row], worst[0], sorted(points))
    effects = {}
    for group in groups:
        best = None
        for kind in kinds:
            distances, old, points = base[kind]
            removed = [(x, y) for place_group, place_kind, x, y, _name in places
                       if place_group == group and place_kind == kind]
            if not removed:
                continue
            kept = [point for point in points if point[2].split("_")[1] != group]
            new = list(distances)
            for index, (_name, y, start, count, step) in enumerate(rows):
                if any(abs(y - removed_y) <= old for _x, removed_y in removed):
                    found = list_spares.row_farthest(kept, y, start, count, step)
                    new[index] = found[0] if found else None
            if None in new:
                continue
            raised = (max(new) - old, max(new), kind)
            if best is None or raised[:2] > best[:2]:
                best = raised
        if best is not None:
            effects[group] = best
    return effects


# edits

class Edit:
    """Changes to make in both views. moves puts a pin on the net of a reference pin, on a net named as a string,
    or on no net for None. master changes the cell of a component, in the DEF only."""

    def __init__(self):
        self.drop = set()
        self.status = {}
        self.shift = {}
        self.master = {}
        self.moves = {}
        self.new_instances = []


def def_statements(stream, source):
    """(section, lines, part) for each top-level statement of the COMPONENTS and NETS sections."""
    section, lines = None, []
    for line in stream:
        fields = line.split()
        if lines:
            lines.append(line)
            if line.rstrip().endswith(";"):
                yield section, lines, "statement"
                lines = []
        elif section is None:
            if fields[:1] in (["COMPONENTS"], ["NETS"]) and len(fields) == 3:
                section = fields[0]
                yield section, [line], "header"
            else:
                yield None, [line], "other"
        elif fields[:2] == ["END", section]:
            yield section, [line], "end"
            section = None
        elif fields[:1] == ["-"]:
            lines = [line]
            if line.rstrip().endswith(";"):
                yield section, lines, "statement"
                lines = []
        else:
            yield section, [line], "other"
    if lines:
        raise CaseError(f"{source} ends inside a statement")


def write_def(source, target, layout, edit):
    """Copy of the DEF with the edit made, the section counts kept right."""
    net_of = {}
    for net, connections in layout.nets.items():
        for connection in connections:
            net_of[connection] = net
    removed = collections.defaultdict(set)
    added = collections.defaultdict(list)
    for name in edit.drop:
        if name not in layout.components:
            raise CaseError(f"{source} has no component {name}")
    for net, connections in layout.nets.items():
        for connection in connections:
            if connection[0] in edit.drop:
                removed[net].add(connection)
    for pin, destination in edit.moves.items():
        if pin in net_of:
            removed[net_of[pin]].add(pin)
        if destination is None:
            continue
        if isinstance(destination, tuple):
            if destination not in net_of:
                raise CaseError(f"{' '.join(destination)} is on no net of {source}")
            destination = net_of[destination]
        added[destination].append(pin)
    new_nets = sorted(net for net in added if net not in layout.nets)
    emptied = {net for net, pins in removed.items()
               if not added.get(net) and len(set(layout.nets[net]) - pins) == 0}
    counts = {"COMPONENTS": len(edit.new_instances) - len(edit.drop), "NETS": len(new_nets) - len(emptied)}

    raw = {}
    written = collections.Counter()
    with open(source) as stream, open(target, "w") as out:
        for section, lines, part in def_statements(stream, source):
            if part == "header":
                out.write(f"{section} {int(lines[0].split()[1]) + counts[section]} ;\n")
                continue
            if part == "end" and section == "COMPONENTS":
                for name, cell, _pins in edit.new_instances:
                    out.write(f"    - {name} {cell} + UNPLACED ;\n")
                    raw[name] = name
            if part == "end" and section == "NETS":
                for net in new_nets:
                    if not SIMPLE_NAME.fullmatch(net):
                        raise CaseError(f"the new net {net} is no plain name")
                    pins = " ".join(f"( {raw[instance]} {pin} )" for instance, pin in added[net])
                    out.write(f"    - {net} {pins} + USE SIGNAL ;\n")
            if part != "statement":
                out.writelines(lines)
                continue
            token = lines[0].split()[1]
            name = list_spares.def_name(token)
            if section == "COMPONENTS":
                raw[name] = token
                if name in edit.drop:
                    written["dropped"] += 1
                    continue
                if name in edit.status:
                    lines = [re.sub(r"\+\s+(FIXED|PLACED)\b", f"+ {edit.status[name]}", line) for line in lines]
                    written["status"] += 1
                if name in edit.master:
                    lines = [re.sub(r"^(\s*-\s+\S+\s+)\S+", lambda match: match.group(1) + edit.master[name], line,
                                    count=1) if index == 0 else line for index, line in enumerate(lines)]
                    written["master"] += 1
                if name in edit.shift:
                    lines = [re.sub(r"(\+\s+(?:FIXED|PLACED)\s+\(\s+)(-?\d+)",
                                    lambda match: f"{match.group(1)}{int(match.group(2)) + edit.shift[name]}", line)
                             for line in lines]
                    written["shift"] += 1
                out.writelines(lines)
                continue
            if name in emptied:
                continue
            if name in removed or name in added:
                lines = edit_net(lines, removed.get(name, set()), added.get(name, []), raw)
                written["nets"] += 1
            out.writelines(lines)
    changed = (set(removed) | set(added)) - emptied - set(new_nets)
    wanted = {"dropped": len(edit.drop), "status": len(edit.status), "shift": len(edit.shift),
              "master": len(edit.master), "nets": len(changed)}
    if any(written[part] != count for part, count in wanted.items()):
        raise CaseError(f"{source}: the edit found {dict(written)} of the statements, not {wanted}")


def edit_net(lines, removed, added, raw):
    out = []
    for line in lines:
        if not list_spares.ROUTE_LINE.match(line):
            line = CONNECTION.sub(lambda match: "" if (list_spares.def_name(match.group(1)), match.group(2))
                                  in removed else match.group(0), line)
        out.append(line)
    if added:
        extra = " ".join(f"( {raw[instance]} {pin} )" for instance, pin in added)
        out[0] = re.sub(r"^(\s*-\s+\S+)", lambda match: f"{match.group(1)} {extra}", out[0], count=1)
    return out


def verilog_name(name):
    return name if SIMPLE_NAME.fullmatch(name) else f"\\{name} "


def write_netlist(source, target, connectivity, edit):
    with open(source) as stream:
        text = stream.read()

    def instance_span(name):
        pattern = re.compile(r"^[ \t]*\S+[ \t]+" + re.escape(verilog_name(name)) + r"\s*\((.*?)\)\s*;[ \t]*\n",
                             re.S | re.M)
        matches = list(pattern.finditer(text))
        if len(matches) != 1:
            raise CaseError(f"{source} holds {len(matches)} instances named {name}")
        return matches[0]

    edits = []
    for name in edit.drop:
        match = instance_span(name)
        edits.append((match.start(), match.end(), ""))
    moves = collections.defaultdict(dict)
    for (instance, pin), destination in edit.moves.items():
        if isinstance(destination, tuple):
            net = connectivity.raw(*destination)
            if net is None:
                raise CaseError(f"{' '.join(destination)} is on no net of {source}")
        else:
            net = destination
        moves[instance][pin] = net
    for instance, pins in moves.items():
        if any(instance == new[0] for new in edit.new_instances):
            continue
        match = instance_span(instance)
        body = match.group(1)
        for pin, net in pins.items():
            reference = "" if net is None else net if "'" in net else verilog_name(net)
            # The text goes in through a function because an escaped name would read as a template.
            body, count = re.subn(r"\.\s*" + re.escape(pin) + r"\s*\(\s*[^()]*?\s*\)",
                                  lambda match: f".{pin}({reference})", body)
            if count == 0:
                body = f"{body},\n    .{pin}({reference})" if body.strip() else f".{pin}({reference})"
            elif count > 1:
                raise CaseError(f"{instance} has {count} {pin} connections in {source}")
        edits.append((match.start(1), match.end(1), body))
    added = ""
    for name, cell, pins in edit.new_instances:
        connections = ",\n    ".join(f".{pin}({verilog_name(net)})" for pin, net in pins.items())
        added += f" {cell} {name} ({connections});\n"
    if added:
        end = text.rindex("endmodule")
        edits.append((end, end, added))
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(target, "w") as out:
        out.write(text)


# choices

def chained_flop(connectivity, netlist, free):
    on_chains = set()
    for index in range(len([port for port in netlist.ports if port.startswith("scan_out[")])):
        flops, cut = connectivity.chain(index)
        if not cut:
            on_chains.update(flops)
    flops = sorted(name for name in netlist.instances if re.fullmatch(r"spare_g\d+_flop\d+", name))
    for flop in flops:
        if flop in on_chains and flop in free:
            return flop
    raise CaseError("no free spare flop lies on a whole scan chain")


def bridge_chains(connectivity, dropped):
    """Moves that hand each reader of a dropped flop's output the scan input of the first dropped flop before it,
    so that the chains stay whole."""
    moves = {}
    for flop in sorted(dropped):
        if not list_spares.SCAN_FLOP.match(connectivity.cell(flop)):
            continue
        for instance, pin, direction in connectivity.pins.get(connectivity.net(flop, "QN"), []):
            if instance in dropped or direction != "INPUT":
                continue
            source = flop
            for _ in range(len(dropped)):
                driver = connectivity.driver(connectivity.net(source, "SI"))
                if isinstance(driver, str) or driver[0] not in dropped:
                    break
                source = driver[0]
            moves[(instance, pin)] = (source, "SI")
    return moves


def group_of(name):
    return name.split("_")[1]


def chain_reader(connectivity, flop):
    """The flop that takes a spare flop's output on its scan input."""
    net = connectivity.net(flop, "QN")
    for _ in range(list_spares.TRACE_LIMIT):
        readers = connectivity.pins.get(net, [])
        flops = [instance for instance, pin, _ in readers if pin == "SI" and not instance.startswith("spare_")]
        if flops:
            return flops[0]
        buffers = [instance for instance, pin, _ in readers
                   if list_spares.BUFFER.match(connectivity.cell(instance)) and pin == "A"]
        if len(buffers) != 1:
            break
        net = connectivity.net(buffers[0], "Y")
    raise CaseError(f"no flop outside the spares reads {flop} QN")


class Case:
    def __init__(self, def_path, netlist, expected, also, base):
        self.def_path, self.netlist, self.expected, self.also, self.base = def_path, netlist, expected, also, base


def build(options, cases):
    """Each case by name, with its copies, the line it must list, the other categories it may list and the base
    layout its listing is given, if any."""
    settings = list_spares.read_settings(options.settings)
    masters = list_spares.read_lefs(options.lefs)
    layout = list_spares.read_def(options.def_path)
    netlist = list_spares.read_netlist(options.netlist, layout.design)
    connectivity = list_spares.Connectivity(netlist, masters)
    units = layout.units
    kinds = list(settings.mix)
    places = spare_places(layout, kinds)
    if not places:
        raise CaseError(f"{options.def_path} has no placed spare")
    names = {place[4] for place in places}
    macros = list_spares.find_macros(layout, masters)
    groups = collections.defaultdict(list)
    for name in names:
        groups[group_of(name)].append(name)
    spares = {name: list_spares.Spare(name, group_of(name), kind, 0, layout.components[name][0],
                                      *layout.components[name][1:]) for _g, kind, _x, _y, name in places}
    members = collections.defaultdict(list)
    for spare in spares.values():
        members[spare.group].append(spare)
    centres = list_spares.group_centres(members, masters, units)
    beside = {group: list_spares.beside_face(macros, centre, settings, units) for group, centre in centres.items()}

    # On an ECO layout the cases take only free spares and groups that hold no spare in use.
    uses = list_spares.spare_uses(spares, connectivity, masters)
    free = {name for name in names if name not in uses or uses[name].free}
    free_groups = {group for group, cells in groups.items() if set(cells) <= free}

    def member(group, kind, index=0):
        name = f"spare_{group}_{kind}{index}"
        if name not in names:
            raise CaseError(f"{options.def_path} has no {name}")
        return name

    built = {}
    base_source = options.base_def or options.def_path

    def add(case, edit, description, copies=None, **values):
        if case not in cases:
            raise CaseError(f"{CASES} has no case {case}")
        if copies is None:
            copies = os.path.join(options.out, f"{case}.def"), os.path.join(options.out, f"{case}.v")
            write_def(options.def_path, copies[0], layout, edit)
            write_netlist(options.netlist, copies[1], connectivity, edit)
        mode = cases[case].get("base", "given")
        if mode == "copy":
            base = values.pop("base")
        else:
            base = {"none": None, "given": options.base_def, "eco": base_source}[mode]
        line = cases[case]["expect"].format(**values)
        built[case] = Case(*copies, line, set(cases[case].get("also", [])), base)
        print(f"{case}: {description}")

    # group removal
    interior = [group for group in interior_groups(places, units) if group in free_groups]
    if options.drop_group:
        if options.drop_group not in groups:
            raise CaseError(f"{options.def_path} has no group {options.drop_group}")
        interior = [options.drop_group]
    effects = removal_effects(layout, places, kinds, interior)
    if not effects:
        raise CaseError("no interior group has cells of the mix")
    group = max(effects, key=lambda item: (effects[item][:2], item))
    raised, distance, kind = effects[group]
    if raised <= 0:
        raise CaseError(f"taking out {group} raises the reach of no kind")
    edit = Edit()
    edit.drop = set(groups[group])
    edit.moves = bridge_chains(connectivity, edit.drop)
    chosen = "as given" if options.drop_group else f"of {len(interior)} interior groups the one that matters most"
    add("group_removed", edit, f"{group} taken out ({len(edit.drop)} cells), {chosen}, raises the {kind} reach by "
        f"{list_spares.um(raised, units)} um to {list_spares.um(distance, units)} um",
        kind=kind, distance=list_spares.um(distance, units))

    # flops
    flop = options.flop or chained_flop(connectivity, netlist, free)
    flop_group = group_of(flop)
    low = f"spare_{flop_group}_low"
    low_pin = (member(flop_group, "tielo"), "L")
    edit = Edit()
    edit.moves = {(flop, "SI"): low_pin}
    add("flop_off_chain", edit, f"{flop} SI on {low}", flop=flop)

    edit = Edit()
    edit.moves = {(flop, "CLK"): low_pin}
    add("flop_clock_on_tie", edit, f"{flop} CLK on {low}", flop=flop, tielo=low_pin[0],
        cell=layout.components[low_pin[0]][0])

    gates = sorted(name for name, (cell, _pins) in netlist.instances.items() if list_spares.CLOCK_GATE.match(cell))
    if not gates:
        raise CaseError(f"{options.netlist} has no clock gate")
    gate = gates[0]
    edit = Edit()
    edit.moves = {(flop, "CLK"): (gate, "GCLK")}
    add("flop_clock_gated", edit, f"{flop} CLK on the output of {gate}", flop=flop, gate=gate,
        cell=connectivity.cell(gate))

    clock_pin = (flop, "CLK")
    clock_root, _ = connectivity.trace_root(flop, "CLK")
    inverter = "case_clock_inverter"
    inverted = "case_clock_inverted"
    edit = Edit()
    edit.new_instances = [(inverter, "INVx1_ASAP7_75t_R", {"A": connectivity.raw(*clock_pin), "Y": inverted})]
    edit.moves = {clock_pin: inverted, (inverter, "Y"): inverted, (inverter, "A"): clock_pin}
    add("flop_clock_inverted", edit, f"{flop} CLK behind the added inverter {inverter}", flop=flop,
        clock=clock_root)

    # gates and ties
    plain_groups = sorted(group for group in free_groups if beside.get(group) is None and group in centres)
    face_groups = sorted(group for group in free_groups if beside.get(group) is not None)
    if not plain_groups or not face_groups:
        raise CaseError(f"{options.def_path} needs groups both beside a pin face and away from one")
    gate_group = plain_groups[0]
    gate_cell = member(gate_group, "nand2")
    enable_pin = (flop, "SE")
    edit = Edit()
    edit.moves = {(gate_cell, "A"): enable_pin}
    enable_net = connectivity.raw(*enable_pin)
    add("gate_input_off_tie", edit, f"{gate_cell} A on {enable_net}", gate=gate_cell, net=enable_net,
        low=f"spare_{gate_group}_low")

    inverter_cell = member(gate_group, "inv")
    load = chain_reader(connectivity, member(gate_group, "flop", 1))
    output = f"{inverter_cell}_y"
    edit = Edit()
    edit.moves = {(inverter_cell, "Y"): output, (load, "D"): output}
    add("gate_output_loaded", edit, f"{inverter_cell} Y drives {load} D", gate=inverter_cell, load=load)

    placed = member(gate_group, "xor2")
    edit = Edit()
    edit.status = {placed: "PLACED"}
    add("spare_placed", edit, f"{placed} PLACED", spare=placed)

    tiehi = member(gate_group, "tiehi")
    edit = Edit()
    edit.drop = {tiehi}
    add("tiehi_removed", edit, f"{tiehi} taken out", group=gate_group)

    # pin-face delay cells
    extra = len(settings.extra.get("dly", []))
    total = len(settings.mix.get("dly", [])) + extra
    if not extra:
        raise CaseError(f"{options.settings} adds no dly cells at a pin face")
    full = [group for group in face_groups if sum(1 for spare in members[group] if spare.kind == "dly") == total]
    if not full:
        raise CaseError(f"no group beside a pin face holds {total} dly cells")
    face_group = full[0]
    macro = beside[face_group]
    edit = Edit()
    edit.drop = {member(face_group, "dly", index) for index in range(total - extra, total)}
    add("face_delay_removed", edit, f"{' '.join(sorted(edit.drop))} taken out of {face_group}, beside the "
        f"{macro.side} pin face of {macro.name}", group=face_group, side=macro.side, macro=macro.name,
        left=total - extra)

    # A group moved away from its pin face keeps the extra cells that it no longer needs.
    distance = round((settings.face_offset + 1) * units) + 2 * units
    edit = Edit()
    edit.shift = {spare.name: distance if macro.side == "east" else -distance for spare in members[face_group]}
    add("face_group_moved", edit, f"{face_group} moved {list_spares.um(distance, units)} um away from the "
        f"{macro.side} pin face of {macro.name}", group=face_group, total=total)

    # spares in use
    # The OR2 takes both inputs from a flop's data net and drives that data input, as an ECO would.
    used = member(gate_group, "or2")
    low = f"spare_{gate_group}_low"
    data = (load, "D")
    output = f"{used}_y"
    use = {(used, "A"): data, (used, "B"): data, (used, "Y"): output, data: output}
    edit = Edit()
    edit.moves = use
    copies = os.path.join(options.out, "spare_in_use.def"), os.path.join(options.out, "spare_in_use.v")
    write_def(options.def_path, copies[0], layout, edit)
    write_netlist(options.netlist, copies[1], connectivity, edit)
    data_net = connectivity.raw(*data)
    add("used_without_base", None, f"{used} A and B on {data_net}, Y driving {load} D, listed with no base layout",
        copies, spare=used)

    edit = Edit()
    edit.moves = {**use, (used, "B"): None}
    add("eco_open_input", edit, f"{used} in use with B on no net", spare=used)

    edit = Edit()
    edit.moves = {pin: net for pin, net in use.items() if pin != (used, "B")}
    add("eco_partly_used", edit, f"{used} in use with B left on {low}", spare=used, low=low, net=data_net)

    edit = Edit()
    edit.moves = {(used, "A"): data, (used, "B"): data}
    add("eco_unloaded", edit, f"{used} A and B on {data_net}, Y on no net", spare=used)

    undriven = f"{used}_a"
    edit = Edit()
    edit.moves = {**use, (used, "A"): undriven}
    add("eco_undriven_input", edit, f"{used} in use with A on the new net {undriven}, which nothing drives",
        spare=used, net=undriven)

    other_group = min(group for group in free_groups if group != gate_group)
    other_low = f"spare_{other_group}_low"
    edit = Edit()
    edit.moves = {**use, (used, "A"): (member(other_group, "tielo"), "L")}
    add("eco_other_tie", edit, f"{used} in use with A on {other_low}", spare=used, net=other_low, low=low)

    # base layouts that do not hold the spare in use as a free spare
    base_layout = layout if base_source == options.def_path else list_spares.read_def(base_source)
    if used not in base_layout.components:
        raise CaseError(f"{base_source} has no {used}")
    cell = base_layout.components[used][0]
    other = next(cells[0] for cells in settings.mix.values() if cells[0] != cell)
    site = next(step for _name, _y, _x, count, step in layout.rows if count > 1)
    base_edits = {
        "eco_not_in_base": ("taken out", "drop", {used}, {}),
        "eco_moved": (f"{site} units to the east", "shift", {used: site}, {}),
        "eco_master_changed": (f"made {other}", "master", {used: other}, {"cell": cell, "other": other}),
        "eco_used_in_base": (f"with A on {data_net}", "moves", {(used, "A"): data}, {}),
    }
    for case, (change, field, value, extra) in base_edits.items():
        edit = Edit()
        setattr(edit, field, value)
        base_copy = os.path.join(options.out, f"{case}_base.def")
        write_def(base_source, base_copy, base_layout, edit)
        add(case, None, f"{used} in use as in used_without_base, against a base layout with {used} {change}",
            copies, spare=used, base=base_copy, **extra)
    return built


def failure_lines(path):
    lines = []
    if os.path.exists(path):
        with open(path) as stream:
            text = stream.read().splitlines()
        if "Failures" in text:
            for line in text[text.index("Failures") + 1:]:
                if not line:
                    break
                lines.append(line)
    return lines


def run_listing(options, name, def_path, netlist_path, base):
    listing = os.path.join(options.out, f"{name}.txt")
    if os.path.exists(listing):
        os.remove(listing)
    command = [sys.executable, LISTER, "--def", def_path, "--netlist", netlist_path, "--lefs", *options.lefs,
               "--settings", options.settings, "--out", listing] + (["--base-def", base] if base else [])
    result = subprocess.run(command, capture_output=True, text=True)
    verdict = next((line for line in result.stdout.splitlines() if line.startswith("SPARES ")), "")
    return result.returncode, verdict, failure_lines(listing), result.stderr.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="layout with spares, left unchanged")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True, help="folder for the bad copies and their listings")
    parser.add_argument("--base-def", help="DEF of the base layout, given for an ECO layout")
    parser.add_argument("--drop-group", help="group to remove, in place of the one that raises a reach the most")
    parser.add_argument("--flop", help="spare flop for the flop cases, in place of the first one on a chain")
    parser.add_argument("--jobs", type=int, default=4, help="listings run at once")
    parser.add_argument("--keep", action="store_true", help="keep the bad copies of the cases that pass")
    options = parser.parse_args()

    # The unchanged layout is listed with no base and against a base, the given one or else itself, so that each
    # case is compared with the listing that it differs from by its edit alone.
    references = {"unchanged": None, "unchanged_eco": options.base_def or options.def_path}
    try:
        with open(CASES) as stream:
            cases = json.load(stream)
        os.makedirs(options.out, exist_ok=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            runs = {name: pool.submit(run_listing, options, name, options.def_path, options.netlist, base)
                    for name, base in references.items()}
            built = build(options, cases)
        unchanged = {name: run.result() for name, run in runs.items()}
    except (CaseError, list_spares.InputError, list_spares.TraceError, OSError, ValueError, KeyError) as error:
        print(f"SPARE CASES FAIL: cannot build the cases: {error}")
        sys.exit(1)
    for name, (status, verdict, _lines, error) in unchanged.items():
        if status not in (0, 1) or not verdict:
            print(f"SPARE CASES FAIL: the listing of the unchanged layout ({name}) ended with status {status}: "
                  f"{error[-300:]}")
            sys.exit(1)
        base = references[name]
        print(f"{name}, {'against ' + base if base else 'no base layout'}: {verdict[:160]}")
    given = "unchanged_eco" if options.base_def else "unchanged"
    if unchanged[given][0] != 0:
        print("note: the unchanged layout fails its own listing, and the cases count only the failures they add")
    missing = sorted(set(cases) - set(built))
    if missing:
        print(f"SPARE CASES FAIL: no copy built for {', '.join(missing)}")
        sys.exit(1)

    passed, failed = [], []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        runs = {name: pool.submit(run_listing, options, name, case.def_path, case.netlist, case.base)
                for name, case in built.items()}
        for name, case in built.items():
            status, verdict, lines, error = runs[name].result()
            reference = unchanged["unchanged" if case.base is None else "unchanged_eco"][2]
            new = [line for line in lines if line not in reference]
            category = case.expected.split(":")[0]
            others = sorted({line.split(":")[0] for line in new} - {category} - case.also)
            seen = any(line.startswith(case.expected) for line in new)
            if status == 1 and verdict.startswith("SPARES FAIL:") and seen and not others:
                passed.append(name)
                print(f"ok  {name}: {case.expected}")
            else:
                failed.append(name)
                problem = f"'{case.expected}' {'listed' if seen else 'not listed'}"
                if others:
                    problem += f", failures outside the case: {', '.join(others)}"
                print(f"BAD {name}: status {status}, {problem}, {verdict[:300]} {error[-300:]}")

    # Copies shared by several cases go once none of them is needed.
    if not options.keep:
        needed = {path for name in failed for path in (built[name].def_path, built[name].netlist, built[name].base)}
        for name in passed:
            case = built[name]
            for path in (case.def_path, case.netlist, case.base):
                inside = path and os.path.dirname(os.path.abspath(path)) == os.path.abspath(options.out)
                if inside and path not in needed and os.path.exists(path):
                    os.remove(path)
    if failed:
        print(f"SPARE CASES FAIL: {', '.join(failed)} did not fail as expected")
        sys.exit(1)
    print(f"SPARE CASES PASS: {len(passed)} cases each fail with their own reason ({', '.join(passed)})")


if __name__ == "__main__":
    main()
