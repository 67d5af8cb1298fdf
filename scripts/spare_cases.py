#!/usr/bin/env python3
"""Builds the bad copies of tests/cases/spares from a layout and passes only where list_spares.py fails on each."""

import argparse
import json
import os
import re
import subprocess
import sys

import list_spares

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "spares", "cases.json")
LISTER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "list_spares.py")


class CaseError(Exception):
    pass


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


def write_without_group(source, target, group):
    """Copy of the DEF without the group's components, their connections, and nets left without any."""
    prefix = f"spare_{group}_"
    connection = re.compile(r"\(\s+" + re.escape(prefix) + r"\S+\s+\S+\s+\)[ \t]*")

    def statements(stream):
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
                section = None
                yield None, [line], "other"
            elif fields[:1] == ["-"]:
                lines = [line]
                if line.rstrip().endswith(";"):
                    yield section, lines, "statement"
                    lines = []
            else:
                yield section, [line], "other"
        if lines:
            raise CaseError(f"{source} ends inside a statement")

    def edited(section, lines):
        """The statement's lines after the edit, or None where it goes."""
        name = lines[0].split()[1]
        if section == "COMPONENTS":
            return None if name.startswith(prefix) else lines
        out = []
        for line in lines:
            if not list_spares.ROUTE_LINE.match(line):
                line = connection.sub("", line)
            out.append(line)
        header = " ".join(line for line in out if not list_spares.ROUTE_LINE.match(line)).split()
        if lines != out and "(" not in header[:header.index("+") if "+" in header else len(header)]:
            return None
        return out

    removed = {"COMPONENTS": 0, "NETS": 0}
    with open(source) as stream:
        for section, lines, part in statements(stream):
            if part == "statement" and section in removed and edited(section, lines) is None:
                removed[section] += 1
    if not removed["COMPONENTS"]:
        raise CaseError(f"{source} holds no component of {group}")
    with open(source) as stream, open(target, "w") as out:
        for section, lines, part in statements(stream):
            if part == "header":
                declared = int(lines[0].split()[1])
                out.write(f"{section} {declared - removed[section]} ;\n")
            elif part == "statement" and section in removed:
                out.writelines(edited(section, lines) or [])
            else:
                out.writelines(lines)
    return removed


def write_flop_off_chain(source, target, flop, low):
    with open(source) as stream:
        text = stream.read()
    instance = re.compile(r"(\s" + re.escape(flop) + r"\s*\()(.*?)(\)\s*;)", re.S)
    matches = list(instance.finditer(text))
    if len(matches) != 1:
        raise CaseError(f"{source} holds {len(matches)} instances named {flop}")
    body, count = re.subn(r"\.SI\s*\(\s*[^()]*?\s*\)", f".SI({low})", matches[0].group(2))
    if count != 1:
        raise CaseError(f"{flop} has {count} SI connections in {source}")
    start, end = matches[0].span(2)
    with open(target, "w") as out:
        out.write(text[:start] + body + text[end:])


def chained_flop(options, layout, masters):
    netlist = list_spares.read_netlist(options.netlist, layout.design)
    connectivity = list_spares.Connectivity(netlist, masters)
    on_chains = set()
    for index in range(len([port for port in netlist.ports if port.startswith("scan_out[")])):
        flops, cut = connectivity.chain(index)
        if not cut:
            on_chains.update(flops)
    flops = sorted(name for name in netlist.instances if re.fullmatch(r"spare_g\d+_flop\d+", name))
    for flop in flops:
        if flop in on_chains:
            return flop
    raise CaseError("no spare flop lies on a whole scan chain")


def run_case(options, name, def_path, netlist_path, out):
    listing = os.path.join(out, f"{name}.txt")
    command = [sys.executable, LISTER, "--def", def_path, "--netlist", netlist_path, "--lefs", *options.lefs,
               "--settings", options.settings, "--out", listing]
    result = subprocess.run(command, capture_output=True, text=True)
    verdict = next((line for line in result.stdout.splitlines() if line.startswith("SPARES ")), "")
    lines = []
    if os.path.exists(listing):
        with open(listing) as stream:
            lines = stream.read().splitlines()
    return result.returncode, verdict, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="layout with spares, left unchanged")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True, help="folder for the bad copies and their listings")
    parser.add_argument("--drop-group", help="group to remove, in place of the one that raises a reach the most")
    parser.add_argument("--flop", help="spare flop to take off its chain, in place of the first one on a chain")
    options = parser.parse_args()

    try:
        with open(CASES) as stream:
            cases = json.load(stream)
        os.makedirs(options.out, exist_ok=True)
        mix, _extra, _reach, _kind_reach = list_spares.read_settings(options.settings)
        masters = list_spares.read_lefs(options.lefs)
        layout = list_spares.read_def(options.def_path)
        kinds = list(mix)
        places = spare_places(layout, kinds)
        if not places:
            raise CaseError(f"{options.def_path} has no placed spare")

        # group removal
        units = layout.units
        interior = interior_groups(places, units)
        if options.drop_group:
            if options.drop_group not in {place[0] for place in places}:
                raise CaseError(f"{options.def_path} has no group {options.drop_group}")
            interior = [options.drop_group]
        effects = removal_effects(layout, places, kinds, interior)
        if not effects:
            raise CaseError("no interior group has cells of the mix")
        group = max(effects, key=lambda item: (effects[item][:2], item))
        raised, distance, kind = effects[group]
        if raised <= 0:
            raise CaseError(f"taking out {group} raises the reach of no kind")
        chosen = "as given" if options.drop_group else f"of {len(interior)} interior groups the one that matters most"
        print(f"group_removed: {group}, {chosen}, raises the {kind} reach by {list_spares.um(raised, units)} um "
              f"to {list_spares.um(distance, units)} um")
        removed_def = os.path.join(options.out, "group_removed.def")
        removed = write_without_group(options.def_path, removed_def, group)
        print(f"group_removed: {removed['COMPONENTS']} components and {removed['NETS']} nets taken out")

        # flop off its chain
        flop = options.flop or chained_flop(options, layout, masters)
        low = f"spare_{flop.split('_')[1]}_low"
        off_chain = os.path.join(options.out, "flop_off_chain.v")
        write_flop_off_chain(options.netlist, off_chain, flop, low)
        print(f"flop_off_chain: {flop} SI tied to {low}")
    except (CaseError, list_spares.InputError, OSError, ValueError, KeyError) as error:
        print(f"SPARE CASES FAIL: cannot build the cases: {error}")
        sys.exit(1)

    runs = {
        "group_removed": (removed_def, options.netlist,
                          cases["group_removed"]["expect"].format(kind=kind, distance=list_spares.um(distance, units))),
        "flop_off_chain": (options.def_path, off_chain, cases["flop_off_chain"]["expect"].format(flop=flop)),
    }
    passed, failed = [], []
    for name, (def_path, netlist_path, expected) in runs.items():
        status, verdict, lines = run_case(options, name, def_path, netlist_path, options.out)
        seen = any(line.startswith(expected) for line in lines)
        category = expected.split(":")[0]
        if status == 1 and verdict.startswith("SPARES FAIL:") and f"{category}: " in verdict and seen:
            passed.append(name)
            print(f"ok  {name}: {expected}")
        else:
            failed.append(name)
            print(f"BAD {name}: status {status}, '{expected}' {'listed' if seen else 'not listed'}, {verdict[:200]}")
    if failed:
        print(f"SPARE CASES FAIL: {', '.join(failed)} did not fail as expected")
        sys.exit(1)
    print(f"SPARE CASES PASS: group_removed ({group} taken out, {kind} reach {list_spares.um(distance, units)} um) "
          f"and flop_off_chain ({flop}) both fail with their reasons")


if __name__ == "__main__":
    main()
