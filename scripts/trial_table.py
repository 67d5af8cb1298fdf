#!/usr/bin/env python3
"""Table of the timing trial: the control and the grade's run, group by group, after placement and the tree."""

import argparse
import collections
import csv
import pathlib
import re
import sys

STAGES = ("place", "cts")
STAGE_NAMES = {"place": "after placement", "cts": "after the clock tree"}
FIRST_GROUPS = ("counter read-modify-write", "bank queue merge", "membership input", "completion handshake",
                "clock-gate enables")
MACROS = ("fakeregfile_128x64", "fakeram_256x128", "fakeram7_256x32")


def plain(name):
    return name.replace("\\", "").strip()


def synth_cells(path):
    cells = {}
    pattern = re.compile(r"^\s+(\S+_ASAP7_75t_(?:R|L|SL)|" + "|".join(MACROS) + r")\s+(\S+)\s*\(")
    for line in open(path):
        match = pattern.match(line)
        if match:
            cells[plain(match.group(2))] = match.group(1)
    if not cells:
        sys.exit(f"trial table: no cells read from {path}")
    return cells


def read_tsv(path):
    if not path.is_file():
        sys.exit(f"trial table: {path} is missing")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"trial table: {path} holds no rows")
    return rows


def flavour(master):
    if master.startswith("TAPCELL"):
        return None
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return match.group(1) if match else None


class Stage:
    """One stage of one run: endpoints by group and the cells of the worst paths."""

    def __init__(self, flow, stage, synth):
        folder = flow / f"trial_{stage}"
        self.endpoints = read_tsv(folder / "endpoints.tsv")
        self.points = read_tsv(folder / "points.tsv")
        self.instances = {plain(row[0]): row[1] for row in csv.reader(open(folder / "instances.tsv"), delimiter="\t")}
        self.synth = synth
        self.groups = collections.defaultdict(list)
        for row in self.endpoints:
            self.groups[row["group"]].append(float(row["slack_ps"]))
        self.paths = collections.defaultdict(list)
        for row in self.points:
            self.paths[(row["set"], int(row["path"]))].append(row)

    def worst(self, group):
        return min(self.groups[group]) if self.groups[group] else None

    def failing(self, group):
        return sum(1 for slack in self.groups[group] if slack < 0)

    def path_cells(self, label):
        """Distinct logic cells on the worst paths of a set, with their cells at this stage."""
        cells = {}
        for (name, _), rows in self.paths.items():
            if name != label:
                continue
            for row in rows:
                if row["instance"] and flavour(row["master"]):
                    cells[plain(row["instance"])] = row["master"]
        return cells

    def path_figures(self, label):
        cells = self.path_cells(label)
        if not cells:
            return None
        added = sum(1 for name in cells if name not in self.synth)
        resized = sum(1 for name, master in cells.items() if name in self.synth and self.synth[name] != master)
        slvt = sum(1 for master in cells.values() if flavour(master) == "SL")
        return {"cells": len(cells), "added": added, "resized": resized, "slvt_pct": 100.0 * slvt / len(cells)}

    def block_figures(self, before):
        logic = {name: master for name, master in self.instances.items() if flavour(master)}
        slvt = sum(1 for master in logic.values() if flavour(master) == "SL")
        added = sum(1 for name in logic if name not in before)
        resized = sum(1 for name, master in logic.items() if name in before and before[name] != master)
        return {"cells": len(logic), "added": added, "resized": resized, "slvt_pct": 100.0 * slvt / len(logic)}


def slack_text(value):
    return "none timed" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--control", required=True, type=pathlib.Path)
    parser.add_argument("--grade", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    runs = {}
    for label, flow in (("control", args.control), ("grade", args.grade)):
        period = (flow / "clk_period_ps.txt").read_text().strip()
        synth = synth_cells(flow / "synth" / "iocaste_mra.v")
        runs[label] = {"period": period, "synth": synth,
                       "stages": {stage: Stage(flow, stage, synth) for stage in STAGES}}
    control_ps = runs["control"]["period"]
    grade_ps = runs["grade"]["period"]

    lines = ["Written by scripts/trial_table.py (make trial) from the two runs' endpoint and path listings.",
             f"Timing trial, clk {control_ps} ps (control) against {grade_ps} ps (grade), slow corner, functional mode",
             "Slack in ps. Figures through a counter, chunk, group or membership macro are estimates (typical-only views).",
             ""]
    names = set()
    for run in runs.values():
        for stage in run["stages"].values():
            names.update(stage.groups)
    order = [name for name in FIRST_GROUPS if name in names] + sorted(names - set(FIRST_GROUPS))

    for stage in STAGES:
        lines.append(f"{STAGE_NAMES[stage]}")
        lines.append(f"{'group':28} {'worst ' + control_ps:>10} {'worst ' + grade_ps:>10} {'cost':>7} "
                     f"{'fail ' + control_ps:>9} {'fail ' + grade_ps:>9} "
                     f"{'added':>11} {'resized':>11} {'SLVT %':>13}")
        for name in order:
            control = runs["control"]["stages"][stage]
            grade = runs["grade"]["stages"][stage]
            worst_c, worst_g = control.worst(name), grade.worst(name)
            cost = "" if worst_c is None or worst_g is None else f"{worst_g - worst_c:+.1f}"
            path_c, path_g = control.path_figures(name), grade.path_figures(name)

            def pair(key, form):
                left = form.format(path_c[key]) if path_c else "-"
                right = form.format(path_g[key]) if path_g else "-"
                return f"{left}/{right}"

            lines.append(f"{name:28} {slack_text(worst_c):>10} {slack_text(worst_g):>10} {cost:>7} "
                         f"{control.failing(name):>9} {grade.failing(name):>9} "
                         f"{pair('added', '{}'):>11} {pair('resized', '{}'):>11} {pair('slvt_pct', '{:.0f}'):>13}")
        for label in ("control", "grade"):
            run = runs[label]
            before = run["synth"] if stage == "place" else run["stages"]["place"].instances
            block = run["stages"][stage].block_figures(before)
            lines.append(f"  block, {run['period']} ps: {block['cells']} logic cells, {block['added']} added and "
                         f"{block['resized']} resized in the stage, SLVT {block['slvt_pct']:.2f}%, "
                         f"{sum(1 for row in run['stages'][stage].endpoints if float(row['slack_ps']) < 0)} failing endpoints")
        lines.append("")
    lines.append("added, resized and SLVT % count the distinct logic cells on each group's "
                 "worst paths (control/grade), against the synthesized netlist of the same run.")
    lines.append("")

    grade = runs["grade"]["stages"]["cts"]
    lines.append(f"Twenty worst endpoints at {grade_ps} ps after the clock tree")
    lines.append(f"{'slack':>7} {'depth':>5} {'wire %':>6} {'macro':>5}  {'group':26} endpoint  (startpoint)")
    worst_paths = sorted(key[1] for key in grade.paths if key[0] == "worst")
    rows_by_end = {row["endpoint"]: row for row in grade.endpoints}
    for number in worst_paths:
        rows = grade.paths[("worst", number)]
        arrivals = [float(row["arrival_ps"]) for row in rows]
        cell_delay = wire_delay = 0.0
        depth = 0
        through_macro = False
        for previous, row, arrival_before, arrival in zip(rows, rows[1:], arrivals, arrivals[1:]):
            step = arrival - arrival_before
            if row["direction"] == "output":
                cell_delay += step
                depth += 1
            else:
                wire_delay += step
            if row["master"] in MACROS or previous["master"] in MACROS:
                through_macro = True
        total = cell_delay + wire_delay
        endpoint = rows[-1]["pin"]
        found = rows_by_end.get(endpoint)
        if found is None:
            sys.exit(f"trial table: worst path {number} ends at {endpoint}, which the endpoint listing lacks")
        share = 100.0 * wire_delay / total if total > 0 else 0.0
        lines.append(f"{float(found['slack_ps']):>+7.1f} {depth:>5} {share:>6.1f} {'yes' if through_macro else '':>5}  "
                     f"{found['group']:26} {plain(endpoint)}  ({plain(found['startpoint'])})")
    lines.append("depth counts the cell arcs from the startpoint, the launching register's clock-to-output included; "
                 "wire % is the share of the data path's delay on wires.")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
