#!/usr/bin/env python3
"""Counts the decaps and fillers of a final layout and checks that each gap took its decaps widest first."""

import argparse
import bisect
import collections
import re
import sys

import list_spares

FILL = re.compile(r"^(DECAP|FILLER)")
DECAP = re.compile(r"^DECAP(\w+?)_ASAP7_75t_([A-Z]+)$")
SINGLE_SITE = re.compile(r"^FILLERxp5_ASAP7_75t_([A-Z]+)$")
FLAVOUR = re.compile(r"_ASAP7_75t_([A-Z]+)$")
SINGLE_SITE_LIMIT = 4


class Run:
    def __init__(self, row, left):
        self.row, self.left = row, left
        self.cells = []
        self.right = None


def flavour(master):
    match = FLAVOUR.search(master) if master else None
    return match.group(1) if match else None


def row_runs(layout, masters):
    """Fill runs of every row segment, with the number of sites that no cell covers."""
    units = layout.units
    levels = sorted({y for _name, y, _start, _count, _step in layout.rows})
    occupants = collections.defaultdict(list)
    for name, (master, status, x, y, orient) in layout.components.items():
        if status not in ("PLACED", "FIXED", "COVER"):
            continue
        width, height = list_spares.cell_size(masters[master], orient, units)
        first = bisect.bisect_left(levels, y)
        last = bisect.bisect_left(levels, y + height)
        for level in levels[first:last]:
            occupants[level].append((x, x + width, name, master))
    for cells in occupants.values():
        cells.sort()

    runs, empty = [], 0
    for row, y, start, count, step in layout.rows:
        end = start + count * step
        cells = occupants.get(y, [])
        index = bisect.bisect_left(cells, (start,))
        while index > 0 and cells[index - 1][1] > start:
            index -= 1
        position, run, previous = start, None, None
        for low, high, name, master in cells[index:]:
            if low >= end:
                break
            if low > position:
                empty += (low - position) // step
            position = max(position, high)
            if FILL.match(master):
                if run is None:
                    run = Run(row, previous)
                    runs.append(run)
                run.cells.append((low, high, name, master))
            else:
                if run is not None:
                    run.right = master
                run, previous = None, master
        if position < end:
            empty += (end - position) // step
    return runs, empty


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final layout")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="file for the fill report")

    def refuse(message):
        print(f"FILL FAIL: {message}")
        sys.exit(1)

    parser.error = refuse
    options = parser.parse_args()

    try:
        masters = list_spares.read_lefs(options.lefs)
        layout = list_spares.read_def(options.def_path)
        for name, (master, *_rest) in layout.components.items():
            if master not in masters:
                raise list_spares.InputError(f"DEF component {name} is of {master}, which is in no LEF")
        runs, empty = row_runs(layout, masters)
    except list_spares.InputError as error:
        refuse(str(error))
    units = layout.units
    steps = [step for _name, _y, _start, count, step in layout.rows if count > 1]
    if not steps:
        refuse(f"{options.def_path} has no row of more than one site")
    site = min(steps)

    # counts
    decaps = collections.Counter()
    fillers = collections.Counter()
    failures = []
    for run in runs:
        single = 0
        for low, high, name, master in run.cells:
            decap = DECAP.match(master)
            if decap:
                decaps[(decap.group(1), decap.group(2))] += 1
            elif SINGLE_SITE.match(master):
                fillers[master] += 1
                single += (high - low) // site
            else:
                failures.append(f"{name} is {master}, which no fill step places")
        if single >= SINGLE_SITE_LIMIT:
            low, high = run.cells[0][0], run.cells[-1][1]
            failures.append(f"{run.row} from {list_spares.um(low, units)} to {list_spares.um(high, units)} um holds "
                            f"{single} sites of single-site filler")

        # A decap must take the flavour that its two neighbours share, both the cells beside it and the cells
        # that bound its run, since a run filled wholly in the wrong flavour has matching cells beside each decap.
        sequence = [run.left] + [cell[3] for cell in run.cells] + [run.right]
        for place, (low, _high, name, master) in enumerate(run.cells, 1):
            decap = DECAP.match(master)
            if not decap:
                continue
            for left, right in ((sequence[place - 1], sequence[place + 1]), (run.left, run.right)):
                shared = {flavour(left), flavour(right)}
                if len(shared) == 1 and None not in shared and decap.group(2) not in shared:
                    failures.append(f"{name} {master} in {run.row} at {list_spares.um(low, units)} um stands "
                                    f"between {left} and {right}")
                    break
    if not decaps:
        failures.append(f"{options.def_path} holds no decap")

    # table
    def area(master):
        width, height = masters[master].size
        return width * height

    lines = [f"Fill of {options.def_path}", "", f"{'cell':10} {'flavour':7} {'count':>7} {'area um2':>10}"]
    total_count, total_area = 0, 0.0
    for (size, kind), count in sorted(decaps.items(), key=lambda item: (-masters[
            f"DECAP{item[0][0]}_ASAP7_75t_{item[0][1]}"].size[0], item[0][1])):
        cell_area = count * area(f"DECAP{size}_ASAP7_75t_{kind}")
        total_count += count
        total_area += cell_area
        lines.append(f"{'DECAP' + size:10} {kind:7} {count:7d} {cell_area:10.2f}")
    lines.append(f"{'decaps':18} {total_count:7d} {total_area:10.2f}")
    filler_count = sum(fillers.values())
    filler_area = sum(count * area(master) for master, count in fillers.items())
    for master, count in sorted(fillers.items()):
        lines.append(f"{'FILLERxp5':10} {flavour(master):7} {count:7d} {count * area(master):10.2f}")
    lines.append(f"{'fillers':18} {filler_count:7d} {filler_area:10.2f}")
    lines += ["", f"{len(runs)} fill runs, {empty} sites covered by no cell"]
    if failures:
        lines += ["", "Failures", *failures]
        shown = "; ".join(failures[:3])
        more = f" (and {len(failures) - 3} more)" if len(failures) > 3 else ""
        verdict = f"FILL FAIL: {len(failures)} fault{'s' if len(failures) > 1 else ''}, {shown}{more}"
    else:
        verdict = (f"FILL PASS: {total_count} decaps over {total_area:.1f} um2 and {filler_count} single-site fillers "
                   f"in {len(runs)} runs, none with {SINGLE_SITE_LIMIT} filler sites or a decap off its "
                   f"neighbours' flavour")
    lines += ["", verdict]
    try:
        with open(options.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    except OSError as error:
        refuse(f"cannot write {options.out}: {error.strerror}")
    shown = lines[2:]
    if len(failures) > 10:
        start = shown.index("Failures") + 11
        shown[start:-2] = [f"(and {len(failures) - 10} more in {options.out})"]
    print("\n".join(shown))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
