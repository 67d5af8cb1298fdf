#!/usr/bin/env python3
"""Prints the figures and run times of the flow's stages from the build folder."""

import json
import os

FLOW_DIR = os.environ.get("FLOW_DIR", "build/flow")
STAGES = ["synth", "floorplan", "pdn", "place", "picture", "equiv", "cts", "route", "eco", "final", "gds",
          "final_picture"]
FIGURES = {
    "floorplan": ["synth_cells", "synth_flops", "synth_cell_area_um2", "synth_slvt_pct", "core_width_um",
                  "core_height_um", "scan_cell_area_um2", "utilization_pct", "utilization_with_taps_pct"],
    "place": ["cells", "flops", "taps", "cell_area_um2", "utilization_pct", "slvt_pct", "setup_wns_ps", "setup_tns_ps"],
    "cts": ["cells", "utilization_pct", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "clk_insertion_ps", "clk_skew_ps",
            "clk_macro_offset_ps", "hclk_insertion_ps", "hclk_skew_ps"],
    "route": ["cells", "global_route_overflow", "global_setup_wns_ps", "global_hold_wns_ps", "drc_violations",
              "antenna_violations", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "clk_insertion_ps", "clk_skew_ps"],
    "eco": ["cells", "drc_violations", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "max_slew_violations",
            "max_capacitance_violations", "clock_slew_max_ps"],
    "final": ["cells", "fillers", "utilization_pct", "slvt_pct", "setup_wns_ps", "setup_tns_ps", "hold_wns_ps",
              "clk_insertion_ps", "clk_skew_ps", "hclk_insertion_ps", "hclk_skew_ps", "clock_slew_max_ps"],
}


def read_figures(stage):
    path = os.path.join(FLOW_DIR, stage, "figures.txt")
    if not os.path.isfile(path):
        return {}
    with open(path) as stream:
        return dict(line.split(maxsplit=1) for line in stream.read().splitlines() if line.strip())


def main():
    print(f"{'stage':14} {'state':8} seconds")
    for stage in STAGES:
        path = os.path.join(FLOW_DIR, stage, "stamp.json")
        if os.path.isfile(path):
            with open(path) as stream:
                print(f"{stage:14} {'done':8} {json.load(stream)['seconds']:.0f}")
        else:
            print(f"{stage:14} {'open':8} -")
    for stage, names in FIGURES.items():
        figures = read_figures(stage)
        for name in names:
            print(f"{stage}.{name} {figures.get(name, '-')}")


if __name__ == "__main__":
    main()
