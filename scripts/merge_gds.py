"""Streams the final DEF to GDS with KLayout, the cells kept as instances of the kit's cell layouts.

Run as: klayout -zz -r scripts/merge_gds.py -rd def_file=D -rd gds_file=G -rd top=T -rd tech=LYT
        -rd lefs="L ..." -rd cells="GDS ..." -rd empty=REGEX
"""

import os
import re
import sys

import pya


def fail(message):
    # KLayout takes a script's SystemExit as a normal end with status 0, so the message is printed and the
    # process ends at once with status 1.
    print(message, file=sys.stderr, flush=True)
    os._exit(1)


def main():
    # The .lyt names its technology LEF relative to the DEF's folder, where none lies, and a DEF read without
    # it loses its vias with warnings only. The LEF files are given in full instead.
    technology = pya.Technology()
    technology.load(tech)  # noqa: F821
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lefs.split()  # noqa: F821
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)  # noqa: F821
    top_cell = layout.cell(top)  # noqa: F821
    if top_cell is None:
        fail(f"merge: the DEF has no cell {top}")  # noqa: F821

    # cell views
    # The DEF reader draws each cell from its LEF. These drawings go, and the kit's layouts take their place.
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in cells.split():  # noqa: F821
        layout.read(path)

    # only what the top cell uses
    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top)  # noqa: F821
    merged_top.copy_tree(top_cell)

    allowed = re.compile(empty)  # noqa: F821
    missing = sorted(cell.name for cell in merged.each_cell()
                     if cell.is_empty() and cell.cell_index() != merged_top.cell_index())
    unexpected = [name for name in missing if not allowed.fullmatch(name)]
    if unexpected:
        fail(f"merge: {len(unexpected)} cells have no layout, first {unexpected[0]}")
    orphans = [cell.name for cell in merged.each_cell()
               if cell.cell_index() != merged_top.cell_index() and cell.parent_cells() == 0]
    if orphans:
        fail(f"merge: {len(orphans)} cells stand outside the top cell, first {orphans[0]}")

    merged.write(gds_file)  # noqa: F821
    instances = sum(1 for _ in merged_top.each_inst())
    print(f"merge: {gds_file} with {instances} instances, {len(missing)} empty macro cells: "  # noqa: F821
          f"{' '.join(missing)}", flush=True)


main()
