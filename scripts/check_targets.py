#!/usr/bin/env python3
"""Holds a placed or final layout and the flow's settings to the floorplan and scan targets of the plan."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

# targets of the plan
ASPECT = 5.0
ASPECT_TOLERANCE = 0.01
# The outline was frozen at RTL freeze from 52% starting utilization. Release 1.1's gated RTL needs fewer cells,
# so it starts lower in the same outline; the target holds the outline exactly and the utilization as a ceiling.
FROZEN_DIE_UM = (81.486, 407.430)
START_UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 0.5
EDGE_PINS = {
    "top": ["desc_*"],
    "bottom": ["cmpl_*", "scan_in*", "scan_out*", "scan_en"],
    "right": ["memb_*"],
    "left": ["ahb_*", "clk", "rst_n", "hclk", "hresetn"],
}
EDGE_LAYERS = {"top": {"M5", "M7"}, "bottom": {"M5", "M7"}, "left": {"M6"}, "right": {"M6"}}
MID_HEIGHT_PINS = ["clk", "rst_n", "hclk", "hresetn"]
MID_HEIGHT_SHARE = 0.05
MACRO_ORIENTS = {"N", "FN"}
CHAIN_CLOCKS = ["clk"] * 11 + ["hclk"]
SIGNAL_LAYERS = ("M1", "M7")
CLOCK_LAYERS = ("M5", "M7")
SUPPLY_PIN_LAYER = "M9"
SLVT_MAX_PCT = 32.0


class Layout:
    """The parts of a DEF that the targets look at."""

    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        points = re.search(r"DIEAREA((?: \( -?\d+ -?\d+ \))+) ;", text).group(1)
        values = [int(value) for value in re.findall(r"-?\d+", points)]
        self.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
        self.rows = [tuple(int(value) for value in row)
                     for row in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
        self.components = {}
        for name, master, x, y, orient in re.findall(
                r"^\s*- (\S+) (\S+)(?:\s+\+ SOURCE \S+)?\s+\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                section(text, "COMPONENTS"), re.M):
            self.components[name] = (master, int(x), int(y), orient)
        self.unplaced = re.findall(r"^\s*- (\S+) (\S+)\s*(?:\+ SOURCE \S+\s*)?;", section(text, "COMPONENTS"), re.M)
        self.pins = {}
        for entry in section(text, "PINS").split(";"):
            name = re.search(r"- (\S+) \+ NET", entry)
            layer = re.search(r"\+ LAYER (\S+)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            if name and layer and place:
                self.pins[name.group(1)] = (layer.group(1), int(place.group(1)), int(place.group(2)))
        # A routed net lists its wiring after its connections, so only the part before its first property is read.
        self.nets = {}
        for entry in section(text, "NETS").split(";"):
            name = re.search(r"^\s*- (\S+)", entry)
            if name:
                connections = re.split(r"\s\+\s", entry, maxsplit=1)[0]
                self.nets[name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", connections)

    def microns(self, value):
        return value / self.units

    def core(self):
        boxes = []
        for x, y, count_x, count_y, step_x, step_y in self.rows:
            boxes.append((x, y, x + count_x * step_x, y + count_y * max(step_y, 0)))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


def read_lefs(paths):
    masters = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([\w ]+?) ;", body)
            directions = dict(re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body))
            pin_boxes = defaultdict(list)
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                for box in re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin_body):
                    pin_boxes[pin].append(tuple(float(value) for value in box))
            masters[name] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "class": kind.group(1).strip() if kind else "",
                "directions": directions, "pin_boxes": pin_boxes,
            }
    return masters


def read_settings(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"set (\w+) (.+)$", line.strip())
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                settings[match.group(1)] = value
    return settings


def layer_index(name):
    return int(name[1:])


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, faults, detail=""):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {len(faults)} faults, first: {faults[0]}")
            for fault in faults[1:5]:
                print(f"     {fault}")
        else:
            self.passed += 1
            print(f"PASS {name}{': ' + detail if detail else ''}")


def unescape(name):
    return name.replace("\\", "")


def check_outline(layout, report):
    faults = []
    figures = []
    for label, (x0, y0, x1, y1) in (("die", layout.die), ("core", layout.core())):
        width, height = layout.microns(x1 - x0), layout.microns(y1 - y0)
        figures.append(f"{label} {width:.3f} x {height:.3f} um")
        if abs(height / width - ASPECT) > ASPECT * ASPECT_TOLERANCE:
            faults.append(f"{label} is {width:.2f} x {height:.2f} um, not {ASPECT:.0f} times as tall as wide")
        if label == "die" and (round(width, 3), round(height, 3)) != FROZEN_DIE_UM:
            faults.append(f"the die is {width:.3f} x {height:.3f} um, not the frozen {FROZEN_DIE_UM[0]} x {FROZEN_DIE_UM[1]} um")
    report.check("outline", faults, ", ".join(figures))


def check_utilization(layout, masters, report):
    x0, y0, x1, y1 = layout.core()
    core = layout.microns(x1 - x0) * layout.microns(y1 - y0)
    used = 0.0
    for master, *_ in list(layout.components.values()) + [(master,) for _, master in layout.unplaced]:
        view = masters[master]
        if view["class"] != "CORE WELLTAP":
            used += view["width"] * view["height"]
    share = 100 * used / core
    faults = []
    if share > START_UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT:
        faults.append(f"cells and macros fill {share:.2f}% of the core at the floorplan, above the plan's {START_UTILIZATION_PCT}%")
    report.check("starting utilization", faults, f"{share:.2f}% of {core:.0f} um2, at most {START_UTILIZATION_PCT}%")


def macro_boxes(layout, masters):
    boxes = {}
    for name, (master, x, y, orient) in layout.components.items():
        view = masters[master]
        if view["class"].startswith("BLOCK"):
            width, height = view["width"] * layout.units, view["height"] * layout.units
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (x, y, x + width, y + height, master, orient)
    return boxes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_macros(layout, masters, settings, report):
    boxes = macro_boxes(layout, masters)
    core = layout.core()
    faults = []
    for name, (x0, y0, x1, y1, master, orient) in boxes.items():
        if orient not in MACRO_ORIENTS:
            faults.append(f"{unescape(name)} is turned {orient}")
            continue
        # every macro pin is on the west side of the LEF view, which FN turns to the east
        pin_x = x0 if orient == "N" else x1
        if pin_x in (core[0], core[2]):
            faults.append(f"{unescape(name)} faces its pins to the core edge")
        for other, (u0, v0, u1, v1, *_) in boxes.items():
            if other != name and v0 < y1 and y0 < v1 and pin_x in (u0, u1):
                faults.append(f"{unescape(name)} faces its pins to {unescape(other)}")
    report.check("macro orientation", faults, f"{len(boxes)} macros face their pins to the logic")

    halo = float(settings["macro_halo"]) * layout.units
    faults = [] if halo > 0 else ["the settings give the macros no halo"]
    for name, (master, x, y, orient) in layout.components.items():
        view = masters[master]
        if not view["class"].startswith("CORE"):
            continue
        cell = (x, y, x + view["width"] * layout.units, y + view["height"] * layout.units)
        for macro, (x0, y0, x1, y1, *_) in boxes.items():
            if overlaps(cell, (x0 - halo, y0 - halo, x1 + halo, y1 + halo)):
                faults.append(f"{unescape(name)} lies in the keep-out of {unescape(macro)}")
    report.check("macro keep-outs", faults, f"no cell within {halo / layout.units} um of a macro")


def pin_edge(layout, x, y):
    x0, y0, x1, y1 = layout.die
    distances = {"left": x - x0, "right": x1 - x, "bottom": y - y0, "top": y1 - y}
    return min(distances, key=distances.get)


def check_pins(layout, report):
    faults = []
    for name, (layer, x, y) in layout.pins.items():
        plain = unescape(name)
        if plain in ("VDD", "VSS") or plain.startswith(("VDD.", "VSS.")):
            continue
        expected = [edge for edge, patterns in EDGE_PINS.items()
                    if any(fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", plain), pattern) for pattern in patterns)]
        if not expected:
            faults.append(f"{plain} belongs to no edge of the plan")
            continue
        edge = pin_edge(layout, x, y)
        if edge != expected[0]:
            faults.append(f"{plain} is on the {edge} edge, the plan puts it {expected[0]}")
        if layer not in EDGE_LAYERS[expected[0]]:
            faults.append(f"{plain} is on {layer}, the {expected[0]} edge takes {' or '.join(sorted(EDGE_LAYERS[expected[0]]))}")
    middle = (layout.die[1] + layout.die[3]) / 2
    reach = MID_HEIGHT_SHARE * (layout.die[3] - layout.die[1])
    for name in MID_HEIGHT_PINS:
        if name not in layout.pins:
            faults.append(f"{name} has no pin")
        elif abs(layout.pins[name][2] - middle) > reach:
            faults.append(f"{name} is {layout.microns(abs(layout.pins[name][2] - middle)):.1f} um from mid-height")
    report.check("pin edges and layers", faults, f"{len(layout.pins)} pins")

    supply = [(name, layer) for name, (layer, *_) in layout.pins.items() if unescape(name).split(".")[0] in ("VDD", "VSS")]
    faults = [f"{unescape(name)} is on {layer}" for name, layer in supply if layer != SUPPLY_PIN_LAYER]
    if not supply:
        faults.append("the block has no supply pins")
    report.check("supply pins", faults, f"{len(supply)} on {SUPPLY_PIN_LAYER}")


def check_frozen_pins(layout, path, report):
    """Each signal pin lies on the layer and within the shape that the frozen pin list gives it."""
    frozen = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^\s*\{(\S+)\}\s+(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*$", line)
            if match:
                frozen[match.group(1)] = (match.group(2), *(float(value) for value in match.groups()[2:]))
    faults = []
    if not frozen:
        faults.append(f"{path} lists no pin")
    signal = {unescape(name): value for name, value in layout.pins.items()
              if unescape(name).split(".")[0] not in ("VDD", "VSS")}
    for name, (layer, x, y) in sorted(signal.items()):
        if name not in frozen:
            faults.append(f"{name} is not in the frozen pin list")
            continue
        frozen_layer, x1, y1, x2, y2 = frozen[name]
        px, py = layout.microns(x), layout.microns(y)
        if layer != frozen_layer or not (x1 <= px <= x2 and y1 <= py <= y2):
            faults.append(f"{name} is at {px:.3f} {py:.3f} um on {layer}, frozen at {x1:.3f} {y1:.3f} to {x2:.3f} {y2:.3f} on {frozen_layer}")
    faults += [f"{name} of the frozen list has no pin" for name in sorted(set(frozen) - set(signal))]
    report.check("frozen pins", faults, f"{len(signal)} signal pins at their frozen places")


def check_flavours(layout, masters, report):
    cells = [master for master, *_ in layout.components.values() if masters[master]["class"] == "CORE"]
    share = 100 * sum(1 for master in cells if master.endswith("_SL")) / max(len(cells), 1)
    faults = [] if share <= SLVT_MAX_PCT else [f"{share:.1f}% of the cells are SLVT, the plan allows {SLVT_MAX_PCT:.0f}%"]
    report.check("SLVT share", faults, f"{share:.1f}% of {len(cells)} cells")


def check_layers(settings, report):
    faults = []
    low, high = settings["signal_layers"].split()
    if layer_index(low) < layer_index(SIGNAL_LAYERS[0]) or layer_index(high) > layer_index(SIGNAL_LAYERS[1]):
        faults.append(f"signals may use {low} to {high}, the plan allows {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")
    low, high = settings["clock_layers"].split()
    if (low, high) != CLOCK_LAYERS:
        faults.append(f"clock trunks may use {low} to {high}, the plan puts them on {CLOCK_LAYERS[0]} to {CLOCK_LAYERS[1]}")
    report.check("routing layers", faults, f"signals {settings['signal_layers']}, clock trunks {settings['clock_layers']}")


class Netlist:
    """Drivers and readers of each net, from the DEF and the cells' pin directions."""

    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        for net, pins in layout.nets.items():
            for component, pin in pins:
                self.net_of[(component, pin)] = net

    def direction(self, component, pin):
        if component == "PIN":
            return "OUTPUT"
        return self.masters[self.layout.components[component][0]]["directions"].get(pin, "INPUT")

    def readers(self, net):
        return [(component, pin) for component, pin in self.layout.nets.get(net, [])
                if self.direction(component, pin) == "INPUT" or component == "PIN"]

    def driver(self, net):
        for component, pin in self.layout.nets.get(net, []):
            if component != "PIN" and self.direction(component, pin) == "OUTPUT":
                return component, pin
        for component, pin in self.layout.nets.get(net, []):
            if component == "PIN":
                return component, pin
        return None

    def master(self, component):
        return self.layout.components[component][0]

    def is_buffer(self, component):
        return re.match(r"(BUF|INV|HB)", self.master(component)) is not None

    def next_in_chain(self, net):
        """Scan inputs and scan output ports that a net reaches through buffers and inverters."""
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in self.readers(current):
                if component == "PIN":
                    if unescape(pin).startswith("scan_out"):
                        found.append((component, pin))
                elif pin == "SI":
                    found.append((component, pin))
                elif self.is_buffer(component):
                    output = [p for p in self.masters[self.master(component)]["directions"]
                              if self.direction(component, p) == "OUTPUT"]
                    if output and (component, output[0]) in self.net_of:
                        pending.append(self.net_of[(component, output[0])])
        return found

    def clock_port(self, component):
        net = self.net_of.get((component, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            driver = self.driver(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return unescape(driver[1])
            inputs = [pin for pin in ("CLK", "A") if (driver[0], pin) in self.net_of]
            if not inputs:
                return None
            net = self.net_of[(driver[0], inputs[0])]
        return None


def check_chains(layout, masters, settings, report):
    netlist = Netlist(layout, masters)
    scan_flops = {name for name, (master, *_) in layout.components.items() if master.startswith("SDF")}
    plain_flops = [name for name, (master, *_) in layout.components.items() if re.match(r"(DFF|DHL|DLL)", master)]
    pattern = settings["sync_first_stage_pattern"]
    faults = [f"{unescape(name)} is no scan flop" for name in plain_flops]
    chained = set()
    lengths = []
    index = 0
    while f"scan_in[{index}]" in layout.pins or f"scan_in\\[{index}\\]" in layout.pins:
        port = f"scan_in[{index}]" if f"scan_in[{index}]" in layout.pins else f"scan_in\\[{index}\\]"
        net = netlist.net_of.get(("PIN", port))
        chain = []
        ended = False
        while net is not None and not ended:
            steps = netlist.next_in_chain(net)
            if len(steps) != 1:
                faults.append(f"chain {index} forks or stops after {len(chain)} flops ({len(steps)} ways on)")
                break
            component, pin = steps[0]
            if component == "PIN":
                if unescape(pin) != f"scan_out[{index}]":
                    faults.append(f"chain {index} ends at {unescape(pin)}")
                ended = True
            elif component in chained or component in chain:
                faults.append(f"{unescape(component)} is on a chain twice")
                break
            else:
                chain.append(component)
                net = netlist.net_of.get((component, "QN"))
        if ended:
            expected = CHAIN_CLOCKS[index] if index < len(CHAIN_CLOCKS) else None
            clocks = {netlist.clock_port(component) for component in chain}
            if clocks != {expected}:
                faults.append(f"chain {index} holds flops of {', '.join(sorted(str(clock) for clock in clocks))}, the plan gives it {expected}")
            if chain and fnmatch.fnmatchcase(unescape(chain[-1]), pattern):
                faults.append(f"chain {index} ends on the synchronizer stage {unescape(chain[-1])}")
        chained.update(chain)
        lengths.append(len(chain))
        index += 1
    if index != len(CHAIN_CLOCKS):
        faults.append(f"{index} chains, the plan has {len(CHAIN_CLOCKS)}")
    planned = int(settings["scan_core_chains"]) + int(settings["scan_fabric_chains"])
    if planned != len(CHAIN_CLOCKS):
        faults.append(f"the settings plan {planned} chains, the plan has {len(CHAIN_CLOCKS)}")
    missing = scan_flops - chained
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {unescape(sorted(missing)[0])}")
    report.check("scan chains", faults, f"{index} chains of {' '.join(str(length) for length in lengths)} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed or the final layout")
    parser.add_argument("--settings", required=True, help="the flow's settings")
    parser.add_argument("--frozen-pins", required=True, help="the frozen pin list of the floorplan")
    parser.add_argument("--lefs", nargs="+", required=True, help="LEF views of the cells and macros")
    options = parser.parse_args()

    masters = read_lefs(options.lefs)
    settings = read_settings(options.settings)
    floorplan = Layout(options.floorplan)
    placed = Layout(options.placed)
    report = Report()
    check_outline(placed, report)
    check_utilization(floorplan, masters, report)
    check_macros(placed, masters, settings, report)
    check_pins(placed, report)
    check_frozen_pins(placed, options.frozen_pins, report)
    check_flavours(placed, masters, report)
    check_layers(settings, report)
    check_chains(placed, masters, settings, report)
    print(f"targets: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
