#!/usr/bin/env python3
"""Excerpt of the timing reports: the worst path of each group with its slack, and the worst functional setup
path with its stage delays."""

import argparse
import os
import re
import sys

TITLE = re.compile(r"^Timing report of (\S+): mode (\w+), corner (\w+), (setup|hold), (aged|fresh)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d)\s+slack \((MET|VIOLATED)\)")


def fail(text):
    print(f"FAIL timing excerpt: {text}")
    sys.exit(1)


def read_report(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not TITLE.match(lines[0]):
        fail(f"{path} does not start with a report header")
    design, mode, corner, check, aging = TITLE.match(lines[0]).groups()
    header = {}
    key = None
    for line in lines[1:]:
        if line.startswith("===") or (not line.startswith(" ") and line.endswith(":")):
            break
        match = re.match(r"^(\w+)\s{2,}(.*)$", line)
        if match:
            key = match.group(1)
            header[key] = match.group(2)
        elif key and line.startswith(" "):
            header[key] += "; " + line.strip()
    sections = []
    for line in lines:
        if line.startswith("=== "):
            sections.append((line[4:].removeprefix("group: "), []))
        elif sections:
            sections[-1][1].append(line)
    groups = {}
    expanded = None
    for title, body in sections:
        if title.startswith("worst path"):
            expanded = body
            continue
        paths = []
        start = end = None
        for line in body:
            if line.startswith("Startpoint: "):
                start = line.split(": ", 1)[1]
            elif line.startswith("Endpoint: "):
                end = line.split(": ", 1)[1]
            elif SLACK.match(line):
                paths.append((float(SLACK.match(line).group(1)), start, end))
        if not paths:
            fail(f"{path}: group '{title}' has no path with a slack")
        groups[title] = min(paths)
    if not groups:
        fail(f"{path} has no groups")
    if expanded is None or not any(SLACK.match(line) for line in expanded):
        fail(f"{path} has no worst path")
    name = " ".join([mode, corner, check] + ([aging] if check == "hold" else []))
    return {"name": name, "design": design, "mode": mode, "corner": corner, "check": check, "aging": aging,
            "header": header, "groups": groups, "expanded": expanded}


def trimmed(lines):
    while lines and not lines[0].strip():
        lines = lines[1:]
    while lines and not lines[-1].strip():
        lines = lines[:-1]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="report files; the first is the functional setup report")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    missing = [path for path in options.reports if not os.path.isfile(path)]
    if missing:
        fail(f"missing reports: {' '.join(missing)}")
    reports = [read_report(path) for path in options.reports]
    setup = reports[0]
    if (setup["mode"], setup["check"]) != ("func", "setup"):
        fail(f"{options.reports[0]} is not a functional setup report")

    out = []
    out.append(f"Timing of {setup['design']}, worst path of each group (slack in ps)")
    netlist = os.path.basename(setup["header"].get("netlist", "?"))
    parasitics = os.path.basename(setup["header"].get("parasitics", "?").split(",")[0])
    out.append(f"netlist {netlist}, parasitics {parasitics} read in each mode's and corner's own session")
    out.append(f"aged derates: {setup['header'].get('derates', '?')}")
    out.append("")
    out.append(f"{setup['mode']} mode, {setup['corner']} setup")
    width = max(len(title) for title in setup["groups"])
    out.append(f"{'group':{width}}  {'slack':>7}  startpoint / endpoint")
    for title, (slack, start, end) in setup["groups"].items():
        out.append(f"{title:{width}}  {slack:7.1f}  {start} / {end}")

    # the other reports, one table for each mode
    dashes = False
    for mode in dict.fromkeys(report["mode"] for report in reports[1:]):
        columns = [report for report in reports[1:] if report["mode"] == mode]
        titles = []
        for report in columns:
            titles += [title for title in report["groups"] if title not in titles]
        width = max(len(title) for title in titles)
        labels = [f"{report['corner']} {'fresh' if report['aging'] == 'fresh' else report['check']}"
                  for report in columns]
        out.append("")
        out.append(f"{mode} mode ('fresh' is hold with the fresh derates)")
        out.append(f"{'group':{width}}" + "".join(f"{label:>10}" for label in labels))
        for title in titles:
            cells = []
            for report in columns:
                value = report["groups"].get(title)
                dashes = dashes or value is None
                cells.append(f"{value[0]:10.1f}" if value else f"{'-':>10}")
            out.append(f"{title:{width}}" + "".join(cells))
    if dashes:
        out.append("A dash marks a group without a check of that kind: the constraints give the clock crossings and "
                   "the reset inputs no hold check.")

    out.append("")
    out.append(f"Worst {setup['name']} path, stage by stage")
    out += trimmed(setup["expanded"])

    os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
    with open(options.out, "w") as stream:
        stream.write("\n".join(out) + "\n")
    worst = min(setup["groups"].values())
    print(f"timing excerpt: {len(reports)} reports, worst {setup['name']} slack {worst[0]:.1f} ps; in {options.out}")


if __name__ == "__main__":
    main()
