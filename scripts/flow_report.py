#!/usr/bin/env python3
"""Prints the figures and run times of the flow's stages from the build folder."""

import json
import os

FLOW_DIR = os.environ.get("FLOW_DIR", "build/flow")
STAGES = ["synth", "floorplan", "pdn", "place", "picture", "eqcheck"]
FIGURES = {
    "floorplan": ["synth_cells", "synth_flops", "synth_cell_area_um2", "synth_slvt_pct", "core_width_um",
                  "core_height_um", "scan_cell_area_um2", "utilization_pct", "utilization_with_taps_pct"],
    "place": ["cells", "flops", "taps", "cell_area_um2", "utilization_pct", "slvt_pct", "setup_wns_ps", "setup_tns_ps"],
}


def read_figures(stage):
    path = os.path.join(FLOW_DIR, stage, "figures.txt")
    if not os.path.isfile(path):
        return {}
    with open(path) as stream:
        return dict(line.split(maxsplit=1) for line in stream.read().splitlines() if line.strip())


def main():
    print(f"{'stage':10} {'state':8} seconds")
    for stage in STAGES:
        path = os.path.join(FLOW_DIR, stage, "stamp.json")
        if os.path.isfile(path):
            with open(path) as stream:
                print(f"{stage:10} {'done':8} {json.load(stream)['seconds']:.0f}")
        else:
            print(f"{stage:10} {'open':8} -")
    for stage, names in FIGURES.items():
        figures = read_figures(stage)
        for name in names:
            print(f"{stage}.{name} {figures.get(name, '-')}")


if __name__ == "__main__":
    main()
