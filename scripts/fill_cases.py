#!/usr/bin/env python3
"""Builds the bad copies of tests/cases/fill and passes only where check_fill.py fails each for its reason."""

import argparse
import json
import os
import re
import subprocess
import sys

import check_fill
import list_spares

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "fill", "cases.json")
CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_fill.py")
PLACE = re.compile(r"^(\s*-\s+)(\S+)(\s+)(\S+)(.*\+\s+(?:PLACED|FIXED)\s+\(\s+)(-?\d+)(\s+-?\d+\s+\).*)$", re.S)


class CaseError(Exception):
    pass


def write_components(source, target, replace):
    """Copy of the DEF in which replace maps a component name to the lines that stand in its place."""
    found = 0
    with open(source) as stream, open(target, "w") as out:
        section = False
        for line in stream:
            fields = line.split()
            if fields[:1] == ["COMPONENTS"] and len(fields) == 3:
                section = True
                change = sum(len(lines) - 1 for lines in replace.values())
                line = f"COMPONENTS {int(fields[1]) + change} ;\n"
            elif fields[:2] == ["END", "COMPONENTS"]:
                section = False
            elif section and fields[:1] == ["-"] and list_spares.def_name(fields[1]) in replace:
                if not line.rstrip().endswith(";"):
                    raise CaseError(f"{source}: component {fields[1]} spans more than one line")
                found += 1
                out.writelines(replacement(line) for replacement in replace[list_spares.def_name(fields[1])])
                continue
            out.write(line)
    if found != len(replace):
        raise CaseError(f"{source}: {found} of the {len(replace)} components to change were found")


def renamed(master=None, name=None, shift=0):
    def make(line):
        match = PLACE.match(line)
        if not match:
            raise CaseError(f"cannot parse '{line.strip()}'")
        parts = list(match.groups())
        parts[1] = name or parts[1]
        parts[3] = master or parts[3]
        parts[5] = str(int(parts[5]) + shift)
        return "".join(parts)
    return make


def build(options, cases):
    masters = list_spares.read_lefs(options.lefs)
    layout = list_spares.read_def(options.def_path)
    units = layout.units
    runs, _empty = check_fill.row_runs(layout, masters)
    site = min(step for _name, _y, _start, count, step in layout.rows if count > 1)
    built = {}

    def add(case, replace, description, **values):
        if case not in cases:
            raise CaseError(f"{CASES} has no case {case}")
        copy = os.path.join(options.out, f"{case}.def")
        write_components(options.def_path, copy, replace)
        built[case] = (copy, cases[case]["expect"].format(copy=copy, **values))
        print(f"{case}: {description}")

    # a DECAPx2 split into single-site fillers
    chosen = None
    for run in runs:
        for low, high, name, master in run.cells:
            if master.startswith("DECAPx2_"):
                chosen = (run, low, high, name, master)
                break
        if chosen:
            break
    if chosen is None:
        raise CaseError(f"{options.def_path} holds no DECAPx2")
    run, low, high, name, master = chosen
    count = (high - low) // site
    single = sum((cell[1] - cell[0]) // site for cell in run.cells if check_fill.SINGLE_SITE.match(cell[3]))
    filler = f"FILLERxp5_ASAP7_75t_{check_fill.flavour(master)}"
    taken = set(layout.components)
    names = [f"{name}_{index}" for index in range(count)]
    if taken & set(names):
        raise CaseError(f"{options.def_path} already holds {sorted(taken & set(names))[0]}")
    replace = {name: [renamed(filler, part, index * site) for index, part in enumerate(names)]}
    add("decap_split", replace, f"{name} {master} in {run.row} at {list_spares.um(low, units)} um replaced by {count} "
        f"{filler}", row=run.row, low=list_spares.um(run.cells[0][0], units),
        high=list_spares.um(run.cells[-1][1], units), sites=single + count)

    # a decap off its neighbours' flavour
    chosen = None
    for run in runs:
        if check_fill.flavour(run.left) != check_fill.flavour(run.right) or check_fill.flavour(run.left) is None:
            continue
        for low, _high, name, master in run.cells:
            if check_fill.DECAP.match(master):
                chosen = (run, low, name, master)
                break
        if chosen:
            break
    if chosen is None:
        raise CaseError(f"{options.def_path} has no decap between two cells of one flavour")
    run, low, name, master = chosen
    wanted = check_fill.flavour(master)
    other = "L" if wanted != "L" else "R"
    swapped = master[:-len(wanted)] + other
    if swapped not in masters:
        raise CaseError(f"{swapped} is in no LEF")
    add("decap_flavour", {name: [renamed(swapped)]}, f"{name} in {run.row} turned from {master} to {swapped}",
        name=name, master=swapped, row=run.row, low=list_spares.um(low, units))

    # two single-site fillers merged into the two-site filler
    chosen = None
    for run in runs:
        for first, second in zip(run.cells, run.cells[1:]):
            if (check_fill.SINGLE_SITE.match(first[3]) and first[3] == second[3] and first[1] == second[0]):
                chosen = (run, first, second)
                break
        if chosen:
            break
    if chosen is None:
        raise CaseError(f"{options.def_path} has no two single-site fillers side by side")
    run, first, second = chosen
    wide = f"FILLER_ASAP7_75t_{check_fill.flavour(first[3])}"
    if wide not in masters:
        raise CaseError(f"{wide} is in no LEF")
    add("filler_wide", {first[2]: [renamed(wide)], second[2]: []}, f"{first[2]} and {second[2]} in {run.row} "
        f"replaced by one {wide}", name=first[2], master=wide)

    # no decap at all
    decaps = [name for name, (master, *_rest) in layout.components.items() if check_fill.DECAP.match(master)]
    add("no_decap", {name: [] for name in decaps}, f"all {len(decaps)} decaps taken out")
    return built


def failures(path):
    if not os.path.exists(path):
        return []
    with open(path) as stream:
        lines = stream.read().splitlines()
    if "Failures" not in lines:
        return []
    found = []
    for line in lines[lines.index("Failures") + 1:]:
        if not line:
            break
        found.append(line)
    return found


def run_check(options, name, def_path):
    report = os.path.join(options.out, f"{name}.txt")
    if os.path.exists(report):
        os.remove(report)
    command = [sys.executable, CHECK, "--def", def_path, "--lefs", *options.lefs, "--out", report]
    result = subprocess.run(command, capture_output=True, text=True)
    verdict = next((line for line in result.stdout.splitlines() if line.startswith("FILL ")), "")
    return result.returncode, verdict, failures(report), result.stderr.strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final layout, left unchanged")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder for the bad copies and their reports")
    parser.add_argument("--keep", action="store_true", help="keep the bad copies of the cases that pass")
    options = parser.parse_args()

    try:
        with open(CASES) as stream:
            cases = json.load(stream)
        os.makedirs(options.out, exist_ok=True)
        built = build(options, cases)
    except (CaseError, list_spares.InputError, OSError, ValueError, KeyError) as error:
        print(f"FILL CASES FAIL: cannot build the cases: {error}")
        sys.exit(1)
    missing = sorted(set(cases) - set(built))
    if missing:
        print(f"FILL CASES FAIL: no copy built for {', '.join(missing)}")
        sys.exit(1)
    status, verdict, base, error = run_check(options, "unchanged", options.def_path)
    if status not in (0, 1) or not verdict:
        print(f"FILL CASES FAIL: the check of the unchanged layout ended with status {status}: {error[-300:]}")
        sys.exit(1)
    print(f"unchanged: {verdict[:160]}")

    passed, failed = [], []
    for name, (def_path, expected) in built.items():
        status, verdict, lines, error = run_check(options, name, def_path)
        new = [line for line in lines if line not in base]
        seen = any(line.startswith(expected) for line in new)
        others = [line for line in new if not line.startswith(expected)]
        if status == 1 and verdict.startswith("FILL FAIL:") and seen and not others:
            passed.append(name)
            print(f"ok  {name}: {expected}")
            if not options.keep:
                os.remove(def_path)
        else:
            failed.append(name)
            problem = f"'{expected}' {'listed' if seen else 'not listed'}"
            if others:
                problem += f", {len(others)} other faults such as '{others[0]}'"
            print(f"BAD {name}: status {status}, {problem}, {verdict[:300]} {error[-300:]}")
    if failed:
        print(f"FILL CASES FAIL: {', '.join(failed)} did not fail as expected")
        sys.exit(1)
    print(f"FILL CASES PASS: {len(passed)} cases each fail with their own reason ({', '.join(passed)})")


if __name__ == "__main__":
    main()
