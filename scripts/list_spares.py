#!/usr/bin/env python3
"""Lists the spare cell groups of a layout with their places, clocks, chains and reach, and checks their rules."""

import argparse
import bisect
import collections
import re
import sys

import netlist_reader

SPARE = re.compile(r"^spare_g(\d{2,})_([a-z][a-z0-9]*)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_PORTS = ("clk", "hclk")
SCAN_ENABLE = "scan_en"
TRACE_LIMIT = 256


class InputError(Exception):
    pass


class TraceError(Exception):
    pass


# Tcl settings

def tcl_commands(text, path):
    """Words of each top-level command, with the outer braces or quotes of a word taken off."""
    commands = []
    index, length = 0, len(text)
    while index < length:
        while index < length and text[index] in " \t\r\n;":
            index += 1
        if index >= length:
            break
        if text[index] == "#":
            while index < length and text[index] != "\n":
                index += 2 if text[index] == "\\" else 1
            continue
        start_line = text.count("\n", 0, index) + 1
        words = []
        while index < length and text[index] not in "\n;":
            char = text[index]
            if char in " \t\r":
                index += 1
            elif text.startswith("\\\n", index):
                index += 2
            elif char == "{":
                depth, start = 1, index + 1
                index += 1
                while index < length and depth:
                    if text[index] == "\\":
                        index += 1
                    elif text[index] == "{":
                        depth += 1
                    elif text[index] == "}":
                        depth -= 1
                    index += 1
                if depth:
                    raise InputError(f"{path}: line {start_line}: unbalanced braces")
                words.append(text[start:index - 1])
            elif char == '"':
                start = index + 1
                index += 1
                while index < length and text[index] != '"':
                    index += 2 if text[index] == "\\" else 1
                if index >= length:
                    raise InputError(f"{path}: line {start_line}: unclosed quote")
                index += 1
                words.append(text[start:index - 1])
            else:
                start, brackets = index, 0
                while index < length and (brackets or text[index] not in " \t\r\n;"):
                    if text[index] == "\\":
                        index += 1
                    elif text[index] == "[":
                        brackets += 1
                    elif text[index] == "]" and brackets:
                        brackets -= 1
                    index += 1
                if brackets:
                    raise InputError(f"{path}: line {start_line}: unbalanced brackets")
                words.append(text[start:index])
        commands.append(words)
    return commands


class Settings:
    pass


def read_settings(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    values = {}
    for words in tcl_commands(text, path):
        if len(words) == 3 and words[0] == "set":
            values[words[1]] = words[2]

    def literal(name):
        if name not in values:
            raise InputError(f"{path}: no setting {name}")
        if re.search(r"[$\[\]{}\"\\]", values[name]):
            raise InputError(f"{path}: {name} is no plain list or number")
        return values[name].split()

    def pairs(name):
        words = literal(name)
        if not words or len(words) % 2:
            raise InputError(f"{path}: {name} is no list of kind and cell pairs")
        result = collections.defaultdict(list)
        for kind, cell in zip(words[::2], words[1::2]):
            if not re.fullmatch(r"[a-z][a-z0-9]*", kind) or not re.fullmatch(r"[A-Za-z]\w*", cell):
                raise InputError(f"{path}: {name} has the pair {kind} {cell}")
            result[kind].append(cell)
        return dict(result)

    def number(name):
        words = literal(name)
        try:
            value = float(words[0]) if len(words) == 1 else None
        except ValueError:
            value = None
        if value is None or value <= 0:
            raise InputError(f"{path}: {name} is no positive number")
        return value

    flavour = literal("spare_flavour") if "spare_flavour" in values else ["R"]
    if len(flavour) != 1:
        raise InputError(f"{path}: spare_flavour is no single threshold tag")
    mix = pairs("spare_mix")
    extra = pairs("spare_face_extra")
    unknown = sorted(set(extra) - set(mix))
    if unknown:
        raise InputError(f"{path}: spare_face_extra names kinds outside spare_mix: {' '.join(unknown)}")
    suffix = f"_ASAP7_75t_{flavour[0]}"
    settings = Settings()
    settings.mix = {kind: [cell + suffix for cell in cells] for kind, cells in mix.items()}
    settings.extra = {kind: [cell + suffix for cell in cells] for kind, cells in extra.items()}
    settings.reach = number("spare_reach")
    settings.kind_reach = number("spare_kind_reach")
    settings.face_offset = number("spare_face_offset")
    settings.stack_gap = number("spare_stack_gap")
    return settings


# LEF masters

class Master:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.kind = None
        self.pins = {}
        self.shapes = collections.defaultdict(list)


MACRO_STATEMENTS = {"CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "POWER",
                    "PROPERTY", "DENSITY", "FIXEDMASK"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
                  "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA",
                  "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}
SHAPE_STATEMENTS = {"LAYER", "RECT", "POLYGON", "VIA", "WIDTH", "CLASS"}


def read_lefs(paths):
    """Masters by name. Lines outside MACRO blocks (the technology part) are passed over."""
    masters = {}
    for path in paths:
        try:
            stream = open(path)
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        with stream:
            master = pin = None
            block = None
            pending = []
            definitions = False
            for number, line in enumerate(stream, 1):
                fields = line.split("#", 1)[0].split()
                if not fields:
                    continue
                if master is None:
                    if fields[0] == "PROPERTYDEFINITIONS" or definitions:
                        definitions = fields != ["END", "PROPERTYDEFINITIONS"]
                    elif fields[0] == "MACRO":
                        if len(fields) != 2:
                            raise InputError(f"{path}: line {number}: cannot parse '{line.strip()}'")
                        master = Master(fields[1])
                        masters[master.name] = master
                    continue
                fields = pending + fields
                where = f"{path}: line {number}"
                if fields[0] == "END":
                    if len(fields) == 1 and block in ("PORT", "OBS"):
                        block = None
                    elif len(fields) == 2 and pin is not None and fields[1] == pin and block is None:
                        pin = None
                    elif len(fields) == 2 and pin is None and block is None and fields[1] == master.name:
                        if master.size is None or master.kind is None:
                            raise InputError(f"{where}: macro {master.name} has no SIZE or CLASS")
                        master = None
                    else:
                        raise InputError(f"{where}: unexpected '{line.strip()}'")
                    continue
                if fields[0] in ("PORT", "OBS") and len(fields) == 1:
                    if block is not None or (fields[0] == "PORT") != (pin is not None):
                        raise InputError(f"{where}: unexpected {fields[0]}")
                    block = fields[0]
                    continue
                if fields[0] == "PIN" and len(fields) == 2 and pin is None and block is None:
                    pin = fields[1]
                    master.pins[pin] = {"direction": None, "use": "SIGNAL"}
                    continue
                if fields[-1] != ";":
                    pending = fields
                    continue
                pending = []
                keyword = fields[0]
                if block is not None:
                    allowed = SHAPE_STATEMENTS
                elif pin is not None:
                    allowed = PIN_STATEMENTS
                else:
                    allowed = MACRO_STATEMENTS
                if keyword not in allowed:
                    raise InputError(f"{where}: cannot parse '{line.strip()}'")
                if block == "PORT" and keyword in ("RECT", "POLYGON"):
                    master.shapes[pin].append(shape_box(fields, where, line))
                elif block is None and pin is not None and keyword in ("DIRECTION", "USE"):
                    master.pins[pin][keyword.lower()] = fields[1]
                elif block is None and pin is None and keyword == "CLASS":
                    master.kind = fields[1]
                elif block is None and pin is None and keyword == "SIZE":
                    if len(fields) != 5 or fields[2] != "BY":
                        raise InputError(f"{where}: cannot parse '{line.strip()}'")
                    try:
                        master.size = (float(fields[1]), float(fields[3]))
                    except ValueError:
                        raise InputError(f"{where}: cannot parse '{line.strip()}'")
            if master is not None or pending:
                raise InputError(f"{path}: ends inside macro {master.name if master else ''}")
    if not masters:
        raise InputError("no MACRO in the LEFs")
    for master in masters.values():
        for name, pin in master.pins.items():
            if pin["direction"] is None and pin["use"] not in ("POWER", "GROUND"):
                raise InputError(f"pin {name} of {master.name} has no DIRECTION")
    return masters


def shape_box(fields, where, line):
    """Bounding box of a RECT or POLYGON, in um."""
    values = fields[1:-1]
    if values[:1] == ["MASK"]:
        values = values[2:]
    try:
        numbers = [float(value) for value in values]
    except ValueError:
        raise InputError(f"{where}: cannot parse '{line.strip()}'")
    if len(numbers) < 4 or len(numbers) % 2 or (fields[0] == "RECT" and len(numbers) != 4):
        raise InputError(f"{where}: cannot parse '{line.strip()}'")
    xs, ys = numbers[::2], numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def signal_pins(master, direction):
    return [name for name, pin in master.pins.items()
            if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]


# DEF

class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.rows = []
        self.components = {}
        self.nets = {}


ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS",
            "GROUPS", "FILLS", "STYLES", "COMPONENTMASKSHIFT", "PINPROPERTIES", "SLOTS", "SCANCHAINS"}
HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "TRACKS", "GCELLGRID",
                     "TECHNOLOGY", "HISTORY", "ROW"}
NUMBER = r"-?\d+"
ROUTE_POINT = rf"\(\s+(?:{NUMBER}|\*)\s+(?:{NUMBER}|\*)(?:\s+{NUMBER})?\s+\)"
ROUTE_ITEM = (rf"(?:{ROUTE_POINT}|MASK\s+\d+|RECT\s+\(\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+\)"
              rf"|VIRTUAL\s+\(\s+{NUMBER}\s+{NUMBER}\s+\)|[A-Za-z_][^\s();]*(?:\s+(?:N|S|E|W|FN|FS|FE|FW)(?=\s|$))?)")
ROUTE_LINE = re.compile(rf"^\s*(?:\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s+[A-Za-z]\w*"
                        rf"(?:\s+TAPER|\s+TAPERRULE\s+\S+)?(?:\s+STYLE\s+\d+)?(?:\s+{ROUTE_ITEM})*(\s+;)?\s*$")
NET_ATTRIBUTES = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "NONDEFAULTRULE": 1, "ESTCAP": 1, "PATTERN": 1,
                  "ORIGINAL": 1, "FIXEDBUMP": 0}
COMPONENT_ATTRIBUTES = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "UNPLACED": 0, "PROPERTY": 2,
                        "MASKSHIFT": 1}


def def_name(token):
    return re.sub(r"\\(.)", r"\1", token) if "\\" in token else token


def def_integer(token, where):
    try:
        return int(token)
    except ValueError:
        raise InputError(f"{where}: '{token}' is no integer")


def parse_row(fields, where):
    # ROW name site x y orient [DO nx BY ny [STEP sx sy]] [+ PROPERTY ...] ;
    if len(fields) < 7 or fields[5] not in ORIENTS:
        raise InputError(f"{where}: cannot parse the ROW")
    x, y = def_integer(fields[3], where), def_integer(fields[4], where)
    across, up, step_x, step_y = 1, 1, 0, 0
    rest = fields[6:-1]
    if rest[:1] == ["DO"]:
        if len(rest) < 4 or rest[2] != "BY":
            raise InputError(f"{where}: cannot parse the ROW")
        across, up = def_integer(rest[1], where), def_integer(rest[3], where)
        rest = rest[4:]
        if rest[:1] == ["STEP"]:
            if len(rest) < 3:
                raise InputError(f"{where}: cannot parse the ROW")
            step_x, step_y = def_integer(rest[1], where), def_integer(rest[2], where)
            rest = rest[3:]
    if rest and rest[0] != "+":
        raise InputError(f"{where}: cannot parse the ROW")
    if across < 1 or up < 1 or (across > 1 and step_x <= 0) or (up > 1 and step_y <= 0):
        raise InputError(f"{where}: ROW {fields[1]} has no usable site array")
    return [(fields[1], y + level * step_y, x, across, step_x) for level in range(up)]


def parse_component(tokens, where):
    if len(tokens) < 4 or tokens[0] != "-":
        raise InputError(f"{where}: cannot parse the component")
    name, master = def_name(tokens[1]), tokens[2]
    status, x, y, orient = None, None, None, None
    index = 3
    while index < len(tokens) - 1:
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise InputError(f"{where}: cannot parse component {name}")
        keyword = tokens[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            part = tokens[index + 2:index + 7]
            if len(part) != 5 or part[0] != "(" or part[3] != ")" or part[4] not in ORIENTS:
                raise InputError(f"{where}: cannot parse the place of component {name}")
            status, x, y, orient = keyword, def_integer(part[1], where), def_integer(part[2], where), part[4]
            index += 7
        elif keyword == "HALO":
            index += 2
            if tokens[index:index + 1] == ["SOFT"]:
                index += 1
            index += 4
        elif keyword in COMPONENT_ATTRIBUTES:
            if keyword == "UNPLACED":
                status = "UNPLACED"
            index += 2 + COMPONENT_ATTRIBUTES[keyword]
        else:
            raise InputError(f"{where}: component {name} has the unknown attribute {keyword}")
    if index != len(tokens) - 1:
        raise InputError(f"{where}: cannot parse component {name}")
    return name, (master, status, x, y, orient)


def parse_net(tokens, where):
    if len(tokens) < 3 or tokens[0] != "-":
        raise InputError(f"{where}: cannot parse the net")
    name = def_name(tokens[1])
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = index + 3
        if close >= len(tokens):
            raise InputError(f"{where}: cannot parse net {name}")
        if tokens[close] == "+" and tokens[close + 1:close + 3] == ["SYNTHESIZED", ")"]:
            close += 2
        if tokens[close] != ")":
            raise InputError(f"{where}: cannot parse a connection of net {name}")
        if tokens[index + 1] != "PIN":
            connections.append((def_name(tokens[index + 1]), tokens[index + 2]))
        index = close + 1
    while index < len(tokens) - 1:
        keyword = tokens[index + 1] if tokens[index] == "+" and index + 1 < len(tokens) else None
        if keyword not in NET_ATTRIBUTES:
            raise InputError(f"{where}: net {name} has the unknown part '{' '.join(tokens[index:index + 3])}'")
        index += 2 + NET_ATTRIBUTES[keyword]
    if index != len(tokens) - 1:
        raise InputError(f"{where}: cannot parse net {name}")
    return name, connections


def read_def(path):
    """ROWs, COMPONENTS and the connections of NETS. Other sections are checked for their statement form and count."""
    layout = Layout()
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    section, declared, count = None, 0, 0
    statement, start = [], 0
    ended = False
    with stream:
        for number, line in enumerate(stream, 1):
            if section == "NETS" and statement and ROUTE_LINE.match(line):
                if line.rstrip().endswith(";"):
                    layout_net(layout, statement + [";"], f"{path}: line {start}")
                    count += 1
                    statement = []
                continue
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            where = f"{path}: line {number}"
            if ended:
                raise InputError(f"{where}: text after END DESIGN")
            if section is None:
                if fields[0] == "END" and fields[1:] == ["DESIGN"]:
                    ended = True
                elif fields[0] in SECTIONS and len(fields) == 3 and fields[2] == ";":
                    section, declared, count = fields[0], def_integer(fields[1], where), 0
                elif fields[0] == "PROPERTYDEFINITIONS" and len(fields) == 1:
                    section = fields[0]
                elif fields[0] in HEADER_STATEMENTS and fields[-1] == ";":
                    if fields[0] == "DESIGN":
                        layout.design = fields[1]
                    elif fields[0] == "UNITS":
                        if fields[1:3] != ["DISTANCE", "MICRONS"] or len(fields) != 5:
                            raise InputError(f"{where}: cannot parse the UNITS")
                        layout.units = def_integer(fields[3], where)
                    elif fields[0] == "ROW":
                        layout.rows += parse_row(fields, where)
                else:
                    raise InputError(f"{where}: cannot parse '{line.strip()[:80]}'")
                continue
            if fields[:2] == ["END", section] and not statement:
                if section != "PROPERTYDEFINITIONS" and count != declared:
                    raise InputError(f"{where}: {section} declares {declared} statements and holds {count}")
                section = None
                continue
            if section == "PROPERTYDEFINITIONS":
                continue
            if not statement:
                if fields[0] != "-":
                    raise InputError(f"{where}: cannot parse '{line.strip()[:80]}' in {section}")
                start = number
            statement += fields
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                name, component = parse_component(statement, f"{path}: line {start}")
                if name in layout.components:
                    raise InputError(f"{path}: line {start}: component {name} appears twice")
                layout.components[name] = component
            elif section == "NETS":
                layout_net(layout, statement, f"{path}: line {start}")
            count += 1
            statement = []
    if not ended or section is not None:
        raise InputError(f"{path}: ends before END DESIGN")
    if layout.units is None or layout.design is None:
        raise InputError(f"{path}: no UNITS or DESIGN")
    if not layout.rows:
        raise InputError(f"{path}: no ROW")
    return layout


def layout_net(layout, statement, where):
    name, connections = parse_net(statement, where)
    if name in layout.nets:
        raise InputError(f"{where}: net {name} appears twice")
    layout.nets[name] = connections


# macro pin faces

class Macro:
    def __init__(self, name, master, box, pins):
        self.name, self.master, self.box, self.pins = name, master, box, pins
        middle = (box[0] + box[2]) / 2
        mean = sum(x for x, _ in pins.values()) / len(pins)
        self.side = "east" if mean > middle else "west"
        self.face_x = box[2] if self.side == "east" else box[0]


def place_point(x, y, orient, width, height, origin_x, origin_y):
    """A point of a master, in database units from its origin, where the component puts it."""
    moved = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
             "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]
    return origin_x + moved[0], origin_y + moved[1]


def find_macros(layout, masters):
    """Placed BLOCK components with their signal pin centres, each the centre of the box round the pin's shapes."""
    units = layout.units
    macros = []
    for name, (master_name, status, x, y, orient) in sorted(layout.components.items()):
        master = masters[master_name]
        if master.kind != "BLOCK":
            continue
        if x is None:
            raise InputError(f"macro {name} has no place")
        width, height = (round(value * units) for value in master.size)
        placed_width, placed_height = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        pins = {}
        for pin, attributes in master.pins.items():
            if attributes["use"] in ("POWER", "GROUND") or attributes["direction"] not in ("INPUT", "OUTPUT", "INOUT"):
                continue
            shapes = master.shapes.get(pin)
            if not shapes:
                raise InputError(f"pin {pin} of {master_name} has no shape")
            centre_x = (min(box[0] for box in shapes) + max(box[2] for box in shapes)) / 2 * units
            centre_y = (min(box[1] for box in shapes) + max(box[3] for box in shapes)) / 2 * units
            pins[pin] = place_point(centre_x, centre_y, orient, width, height, x, y)
        if not pins:
            raise InputError(f"{master_name} of macro {name} has no signal pin")
        macros.append(Macro(name, master_name, (x, y, x + placed_width, y + placed_height), pins))
    return macros


def beside_face(macros, centre, settings, units):
    """The macro whose pin face a group centre stands beside, by the rule that flow/spares.tcl applies to the
    group's place, or None."""
    x, y = centre
    reach = (settings.face_offset + 1) * units
    gap = settings.stack_gap * units
    for macro in macros:
        if macro.box[1] - gap <= y <= macro.box[3] + gap and abs(x - macro.face_x) <= reach:
            return macro
    return None


# flat Verilog netlist

class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.parent = {}

    def root(self, net):
        path = []
        while self.parent.get(net, net) != net:
            path.append(net)
            net = self.parent[net]
        for step in path:
            self.parent[step] = net
        return net

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            # a port or constant stays the name of its group
            if second in self.ports or second[0].isdigit() or second.startswith("'"):
                first, second = second, first
            self.parent[second] = first


def read_netlist(path, top):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    try:
        modules = netlist_reader.read_modules(text, path)
    except netlist_reader.ReadError as error:
        raise InputError(str(error))

    found = {}
    for module in modules:
        netlist = found[module.name] = Netlist()
        netlist.ports = dict(module.ports)
        for left, right in module.assigns:
            netlist.join(left.net, right.net)
        for instance in module.instances:
            pins = {}
            for pin, references in instance.pins.items():
                nets = [reference.net for reference in references]
                pins[pin] = nets if pin in instance.concatenated else (nets[0] if nets else None)
            netlist.instances[instance.name] = (instance.cell, pins)
    if top in found:
        return found[top]
    if len(found) == 1 and top is None:
        return next(iter(found.values()))
    raise InputError(f"{path}: no module {top}")


def expand_bus(master, instance, pin, net):
    """(pin, net) for each bit of a connection, a concatenation taken from its most significant bit."""
    if pin in master.pins and not isinstance(net, list):
        return [(pin, net)]
    bits = sorted((int(match.group(1)) for match in
                   (re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name) for name in master.pins) if match), reverse=True)
    if not bits:
        raise InputError(f"netlist pin {pin} of {instance} is no pin of {master.name}")
    parts = []
    for part in (net if isinstance(net, list) else [net]):
        width = re.match(r"(\d+)'", part) if part else None
        if part and "'" in part and not width:
            raise InputError(f"netlist constant {part} on {instance} {pin} has no width")
        parts += [part] * (int(width.group(1)) if width else 1)
    if len(parts) != len(bits):
        raise InputError(f"netlist pin {pin} of {instance} has {len(parts)} bits for the {len(bits)} of {master.name}")
    return [(f"{pin}[{bit}]", part) for bit, part in zip(bits, parts)]


class Connectivity:
    """Pins on each net of the netlist, with their directions from the LEFs."""

    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.pins = collections.defaultdict(list)
        self.connections = {}
        for instance, (cell, pins) in netlist.instances.items():
            master = masters.get(cell)
            if master is None:
                raise InputError(f"netlist cell {cell} of {instance} is in no LEF")
            self.connections[instance] = connected = {}
            for pin, net in pins.items():
                for bit, bit_net in expand_bus(master, instance, pin, net):
                    connected[bit] = bit_net
                    if bit_net is not None:
                        self.pins[netlist.root(bit_net)].append((instance, bit, master.pins[bit]["direction"]))
        self.port_of = collections.defaultdict(list)
        for port, direction in netlist.ports.items():
            self.port_of[netlist.root(port)].append((port, direction))

    def raw(self, instance, pin):
        return self.connections[instance].get(pin)

    def net(self, instance, pin):
        net = self.connections[instance].get(pin)
        return None if net is None else self.netlist.root(net)

    def driver(self, net):
        """The input port or the (instance, pin) that drives a net."""
        if "'" in net:
            raise TraceError(f"it is tied to the constant {net}")
        ports = [port for port, direction in self.port_of.get(net, []) if direction == "input"]
        drivers = [(instance, pin) for instance, pin, direction in self.pins.get(net, []) if direction == "OUTPUT"]
        if len(ports) + len(drivers) != 1:
            raise TraceError(f"net {net} has {len(ports) + len(drivers)} drivers")
        return ports[0] if ports else drivers[0]

    def cell(self, instance):
        return self.netlist.instances[instance][0]

    def trace_root(self, instance, pin):
        """Input port behind a pin through buffers and inverters, with the count of inversions."""
        net, inversions = self.net(instance, pin), 0
        if net is None:
            raise TraceError(f"{instance} {pin} is unconnected")
        for _ in range(TRACE_LIMIT):
            found = self.driver(net)
            if isinstance(found, str):
                return found, inversions
            source, _ = found
            cell = self.cell(source)
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += 1 if INVERTER.match(cell) else 0
                net = self.net(source, "A")
            elif CLOCK_GATE.match(cell):
                raise TraceError(f"it passes through the clock gate {cell} {source}")
            else:
                raise TraceError(f"it passes through {cell} {source}")
            if net is None:
                raise TraceError(f"{source} has an open input")
        raise TraceError("it is too deep to trace")

    def chain(self, index):
        """Flops of chain index in order from scan_in, or the reason why the chain is not whole with the flops
        traced back from scan_out."""
        flops = []
        port_in, port_out = f"scan_in[{index}]", f"scan_out[{index}]"
        net = self.netlist.root(port_out)
        try:
            for _ in range(len(self.netlist.instances) + 1):
                found = self.driver(net)
                if isinstance(found, str):
                    if found != port_in:
                        raise TraceError(f"it starts at port {found}")
                    flops.reverse()
                    return flops, None
                source, pin = found
                cell = self.cell(source)
                if BUFFER.match(cell) or INVERTER.match(cell):
                    net = self.net(source, "A")
                elif SCAN_FLOP.match(cell):
                    flops.append(source)
                    net = self.net(source, "SI")
                else:
                    raise TraceError(f"it passes through {cell} {source} {pin}")
                if net is None:
                    raise TraceError(f"it is open at {source}")
            raise TraceError("it loops")
        except TraceError as error:
            flops.reverse()
            return flops, f"chain {index} is cut, {error}"


# distances, in database units between cell origins

def row_farthest(points, y, start, count, step):
    """Largest distance from a site of the row line to the nearest point, the site and that point's name."""
    kept = []
    for x, point_y, name in points:
        height = abs(point_y - y)
        if kept:
            last_x, last_height, _ = kept[-1]
            if height >= last_height + x - last_x:
                continue
            while kept and kept[-1][1] >= height + x - kept[-1][0]:
                kept.pop()
        kept.append((x, height, name))
    if not kept:
        return None
    places = [entry[0] for entry in kept]
    last = start + (count - 1) * step
    candidates = {start, last}
    for (left_x, left_height, _), (right_x, right_height, _) in zip(kept, kept[1:]):
        # peak of the two cones at (left_x + right_x + right_height - left_height) / 2
        twice = left_x + right_x + right_height - left_height - 2 * start
        site = twice // (2 * step) if step else 0
        for candidate in (site, site + 1):
            if 0 <= candidate < count:
                candidates.add(start + candidate * step)
    best = None
    for x in candidates:
        after = bisect.bisect_right(places, x)
        nearest = min((kept[index][1] + abs(x - kept[index][0]), kept[index][2])
                      for index in (after - 1, after) if 0 <= index < len(kept))
        if best is None or nearest[0] > best[0] or (nearest[0] == best[0] and x < best[1]):
            best = (nearest[0], x, nearest[1])
    return best


def kind_reach(rows, points):
    """Per row line the farthest site from the nearest point, and the largest of them."""
    points = sorted(points)
    per_row = [row_farthest(points, y, start, count, step) for _, y, start, count, step in rows]
    worst = None
    for row, found in zip(rows, per_row):
        if found and (worst is None or found[0] > worst[0]):
            worst = (found[0], row[0], found[1], row[1], found[2])
    return per_row, worst


def row_group_reach(rows, cells):
    """For each ROW the nearest group, from any of its sites to any cell origin."""
    cells = sorted((y, x, group) for x, y, group in cells)
    heights = [cell[0] for cell in cells]
    nearest = {}
    for name, y, start, count, step in rows:
        best = nearest.get(name)
        last = start + (count - 1) * step
        middle = bisect.bisect_left(heights, y)
        for direction in (-1, 1):
            index = middle if direction == 1 else middle - 1
            while 0 <= index < len(cells):
                cell_y, cell_x, group = cells[index]
                rise = abs(cell_y - y)
                if best is not None and rise >= best[0]:
                    break
                if cell_x <= start:
                    across = start - cell_x
                elif cell_x >= last:
                    across = cell_x - last
                else:
                    offset = (cell_x - start) % step
                    across = min(offset, step - offset)
                if best is None or rise + across < best[0]:
                    best = (rise + across, group)
                index += direction
        nearest[name] = best
    return nearest


# spares

class Spare:
    def __init__(self, name, group, kind, index, master, status, x, y, orient):
        self.name, self.group, self.kind, self.index = name, group, kind, index
        self.master, self.status, self.x, self.y, self.orient = master, status, x, y, orient


def find_spares(layout, netlist, kinds, failures):
    spares = {}
    names = set(name for name in layout.components if name.startswith("spare_"))
    names |= set(name for name in netlist.instances if name.startswith("spare_"))
    for name in sorted(names):
        match = SPARE.match(name)
        found = []
        if match:
            found = [kind for kind in kinds if match.group(2).startswith(kind) and match.group(2)[len(kind):].isdigit()]
        if len(found) != 1:
            failures.add("naming", f"{name} names no single kind of the mix with an index")
            continue
        kind = found[0]
        index = int(match.group(2)[len(kind):])
        component = layout.components.get(name)
        if component is None:
            failures.add("layout and netlist", f"{name} is in the netlist and not in the DEF")
            continue
        master, status, x, y, orient = component
        if name not in netlist.instances:
            failures.add("layout and netlist", f"{name} is in the DEF and not in the netlist")
        elif netlist.instances[name][0] != master:
            failures.add("layout and netlist",
                         f"{name} is {master} in the DEF and {netlist.instances[name][0]} in the netlist")
        spares[name] = Spare(name, f"g{match.group(1)}", kind, index, master, status, x, y, orient)
    return spares


class Failures:
    def __init__(self):
        self.items = collections.OrderedDict()

    def add(self, category, message):
        self.items.setdefault(category, []).append(message)

    def __bool__(self):
        return bool(self.items)

    def lines(self):
        return [f"{category}: {message}" for category, messages in self.items.items() for message in messages]

    def verdict(self):
        parts = []
        for category, messages in self.items.items():
            shown = "; ".join(messages[:2])
            more = f" (and {len(messages) - 2} more)" if len(messages) > 2 else ""
            parts.append(f"{category}: {shown}{more}")
        return "SPARES FAIL: " + " | ".join(parts)


def um(value, units):
    return f"{value / units:.3f}"


def group_centres(groups, masters, units):
    """Centre of the box round each group's placed cells."""
    centres = {}
    for group, members in groups.items():
        boxes = []
        for spare in members:
            if spare.x is not None:
                width, height = cell_size(masters[spare.master], spare.orient, units)
                boxes.append((spare.x, spare.y, spare.x + width, spare.y + height))
        if boxes:
            centres[group] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                              (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    return centres


def check_groups(groups, beside, mix, extra, failures):
    """Each group must hold the pin-face mix where it stands beside a macro's pin face and the plain mix elsewhere.
    Returns the mix that each group holds."""
    held = {}
    for group, members in sorted(groups.items()):
        by_kind = collections.defaultdict(list)
        for spare in members:
            by_kind[spare.kind].append(spare)
        have = {kind: sorted(spare.master for spare in by_kind.get(kind, [])) for kind in mix}
        plain = {kind: sorted(cells) for kind, cells in mix.items()}
        face = {kind: sorted(cells + extra.get(kind, [])) for kind, cells in mix.items()}
        held[group] = "pin-face" if have == face else "plain" if have == plain else "other"
        if group not in beside:
            failures.add("group mix", f"{group} has no placed cell, so its place sets no mix")
        elif beside[group] is not None and have != face:
            macro = beside[group]
            for kind in mix:
                if have[kind] != face[kind]:
                    failures.add("group mix", f"{group} beside the {macro.side} pin face of {macro.name} has "
                                 f"{len(have[kind])} {kind} ({' '.join(have[kind]) or 'none'}), the pin-face mix "
                                 f"lists {len(face[kind])}")
        elif beside[group] is None and have != plain:
            for kind in mix:
                if have[kind] != plain[kind]:
                    failures.add("group mix", f"{group} beside no pin face has {len(have[kind])} {kind} "
                                 f"({' '.join(have[kind]) or 'none'}), the plain mix lists {len(plain[kind])}")
        for kind, spares_of_kind in by_kind.items():
            indices = sorted(spare.index for spare in spares_of_kind)
            if indices != list(range(len(indices))):
                failures.add("naming", f"{group} numbers its {kind} cells {' '.join(map(str, indices))}")
    return held


def face_reach(macros, centres, held):
    """For each macro the signal pin farthest from its nearest pin-face group, as (distance, pin, group)."""
    face_groups = [(centre, group) for group, centre in sorted(centres.items()) if held.get(group) == "pin-face"]
    reach = {}
    for macro in macros:
        worst = None
        for pin, (x, y) in sorted(macro.pins.items()):
            nearest = min(((abs(x - centre[0]) + abs(y - centre[1]), group) for centre, group in face_groups),
                          default=None)
            if nearest is None:
                break
            if worst is None or nearest[0] > worst[0]:
                worst = (nearest[0], pin, nearest[1])
        reach[macro.name] = worst
    return reach


# spare use

class Use:
    def __init__(self, kind):
        self.kind = kind
        self.inputs, self.outputs = [], []
        self.tied, self.opened, self.foreign = [], [], []
        self.free = True
        self.whole = False

    def loaded(self):
        return any(loads for _pin, _net, loads in self.outputs)

    def text(self):
        parts = [f"{pin} on {net or 'no net'}" for pin, net in self.inputs]
        for pin, net, loads in self.outputs:
            shown = ", ".join(loads[:3]) + (f" and {len(loads) - 3} more" if len(loads) > 3 else "")
            parts.append(f"{pin} on {net} to {shown}" if loads else f"{pin} on {net or 'no net'}")
        return ", ".join(parts)


def spare_uses(spares, connectivity, masters):
    """How each gate, flop and tie-high spare of the netlist is connected. A spare is free while every input is on
    its group's tie-low net, or for a tie-high cell while its output drives nothing. It is wholly in use when no
    input is left tied low or open."""
    netlist = connectivity.netlist
    lows = {netlist.root(f"spare_{spare.group}_low") for spare in spares.values()}
    uses = {}
    for spare in spares.values():
        if spare.name not in netlist.instances or spare.kind == "tielo":
            continue
        master = masters[spare.master]
        low = netlist.root(f"spare_{spare.group}_low")
        if spare.kind == "flop":
            inputs, outputs = ["D"], ["QN"]
        else:
            inputs, outputs = signal_pins(master, "INPUT"), signal_pins(master, "OUTPUT")
        use = Use(spare.kind)
        for pin in inputs:
            net = connectivity.net(spare.name, pin)
            use.inputs.append((pin, connectivity.raw(spare.name, pin)))
            if net is None:
                use.opened.append(pin)
            elif net == low:
                use.tied.append(pin)
            elif net in lows:
                use.foreign.append(pin)
        for pin in outputs:
            net = connectivity.net(spare.name, pin)
            loads = []
            if net is not None:
                loads = sorted(f"{instance} {other}" for instance, other, _ in connectivity.pins.get(net, [])
                               if (instance, other) != (spare.name, pin))
                loads += [f"port {port}" for port, _ in connectivity.port_of.get(net, [])]
            use.outputs.append((pin, connectivity.raw(spare.name, pin), loads))
        use.free = not use.loaded() if spare.kind == "tiehi" else len(use.tied) == len(inputs)
        use.whole = (not use.free and not (use.tied or use.opened or use.foreign) and
                     (spare.kind == "flop" or use.loaded()))
        uses[spare.name] = use
    return uses


def check_ties(spares, connectivity, masters, uses, eco, failures):
    """Free spares keep their inputs tied low and their outputs open. A spare in use is left to check_uses, and
    without a base layout so is one wholly in use."""
    netlist = connectivity.netlist
    present = [spare for spare in spares.values() if spare.name in netlist.instances]
    by_group = collections.defaultdict(list)
    for spare in present:
        by_group[spare.group].append(spare)
    for group, members in sorted(by_group.items()):
        low_name = f"spare_{group}_low"
        low = netlist.root(low_name)
        allowed = set()
        for spare in members:
            master = masters[spare.master]
            if spare.kind == "tielo":
                allowed.add((spare.name, "L"))
                if connectivity.net(spare.name, "L") != low:
                    failures.add("tie-low", f"{spare.name} L is not on {low_name}")
                continue
            if spare.kind == "flop":
                inputs = ["D"]
            elif spare.kind == "tiehi":
                inputs = []
            else:
                inputs = signal_pins(master, "INPUT")
            allowed.update((spare.name, pin) for pin in inputs)
            use = uses[spare.name]
            if not use.free and (eco or use.whole):
                continue
            for pin in inputs:
                if connectivity.net(spare.name, pin) != low:
                    net = connectivity.raw(spare.name, pin)
                    failures.add("tie-low", f"{spare.name} {pin} is on {net or 'no net'}, not on {low_name}")
            if spare.kind == "flop":
                continue
            for pin, _net, loads in use.outputs:
                if loads:
                    failures.add("open output", f"{spare.name} {pin} drives {', '.join(loads[:3])}")
        if not any(spare.kind == "tielo" for spare in members):
            continue
        foreign = [f"{instance} {pin}" for instance, pin, _ in connectivity.pins.get(low, [])
                   if (instance, pin) not in allowed]
        foreign += [f"port {port}" for port, _ in connectivity.port_of.get(low, [])]
        for item in sorted(foreign):
            failures.add("tie-low", f"{low_name} reaches {item}, which is no spare input of {group}")


def check_uses(spares, uses, connectivity, eco, failures):
    """Without a base layout no spare may be in use. On an ECO layout a spare in use has every input on a driven
    net, none left tied low, and a gate or tie-high cell drives a load."""
    for name, use in sorted(uses.items()):
        if use.free:
            continue
        if not eco:
            if use.whole:
                failures.add("used spare", f"{name} is in use ({use.text()}), and no base layout is given to "
                             f"check it against")
            continue
        low_name = f"spare_{spares[name].group}_low"
        nets = dict(use.inputs)
        if use.tied:
            others = [f"{pin} on {net or 'no net'}" for pin, net in use.inputs if pin not in use.tied]
            failures.add("partly used", f"{name} keeps {' '.join(use.tied)} on {low_name}, its other inputs in use "
                         f"({', '.join(others)})")
        for pin in use.opened:
            failures.add("open input", f"{name} {pin} is on no net")
        for pin in use.foreign:
            failures.add("tie-low", f"{name} {pin} is on {nets[pin]}, not on {low_name}")
        for pin, net in use.inputs:
            if pin in use.opened or pin in use.tied or pin in use.foreign:
                continue
            try:
                connectivity.driver(connectivity.net(name, pin))
            except TraceError as error:
                failures.add("input net", f"{name} {pin} is on {net}, {error}")
        if use.kind != "flop" and not use.loaded():
            pins = " ".join(pin for pin, _net, _loads in use.outputs)
            failures.add("unloaded output", f"{name} {pins} drives no load")


def check_base(spares, uses, base, masters, units, failures):
    """Each spare in use on an ECO layout must be a free spare of the base layout, of the same master and at the
    same place."""
    base_pins = collections.defaultdict(dict)
    others = collections.defaultdict(int)
    for net, connections in base.nets.items():
        for component, pin in connections:
            if component.startswith("spare_"):
                base_pins[component][pin] = net
        others[net] = len(connections)
    lows = collections.defaultdict(set)
    for component, pins in base_pins.items():
        match = SPARE.match(component)
        if match and re.fullmatch(r"tielo\d+", match.group(2)) and "L" in pins:
            lows[f"g{match.group(1)}"].add(pins["L"])
    for name, use in sorted(uses.items()):
        if use.free:
            continue
        spare = spares[name]
        if name not in base.components:
            failures.add("base", f"{name} is no cell of the base layout")
            continue
        master, _status, x, y, orient = base.components[name]
        if master != spare.master:
            failures.add("base", f"{name} is {spare.master} here and {master} in the base layout")
            continue
        if (x, y, orient) != (spare.x, spare.y, spare.orient):
            here = f"({um(spare.x, units)}, {um(spare.y, units)}) {spare.orient}" if spare.x is not None else "unplaced"
            there = f"({um(x, units)}, {um(y, units)}) {orient}" if x is not None else "unplaced"
            failures.add("base", f"{name} is at {here} here and at {there} in the base layout")
        pins = base_pins.get(name, {})
        if spare.kind == "flop":
            inputs, outputs = ["D"], []
        else:
            inputs = signal_pins(masters[master], "INPUT")
            outputs = signal_pins(masters[master], "OUTPUT")
        busy = [f"{pin} on {pins.get(pin, 'no net')}" for pin in inputs if pins.get(pin) not in lows[spare.group]]
        busy += [f"{pin} on {pins[pin]}" for pin in outputs if pin in pins and others[pins[pin]] > 1]
        if busy:
            failures.add("base", f"{name} was no free spare in the base layout ({', '.join(busy)})")


def check_flops(spares, connectivity, failures):
    netlist = connectivity.netlist
    chains = sorted(int(match.group(1)) for match in
                    (re.fullmatch(r"scan_out\[(\d+)\]", port) for port, direction in netlist.ports.items()
                     if direction == "output") if match)
    positions, cuts, partial = {}, [], {}
    for index in chains:
        flops, cut = connectivity.chain(index)
        if cut:
            cuts.append(cut)
            for flop in flops:
                partial[flop] = cut
        else:
            for place, flop in enumerate(flops):
                positions[flop] = (index, place + 1, len(flops))
    rows = []
    for spare in sorted((spare for spare in spares.values() if spare.kind == "flop"), key=lambda item: item.name):
        if spare.name not in netlist.instances:
            continue
        pins = connectivity.connections[spare.name]
        clock_net = pins.get("CLK") or "-"
        try:
            clock, inversions = connectivity.trace_root(spare.name, "CLK")
            if clock not in CLOCK_PORTS:
                failures.add("clock", f"{spare.name} CLK traces to port {clock}")
            elif inversions % 2:
                failures.add("clock", f"{spare.name} CLK reaches {clock} inverted, through {inversions} inverter"
                             f"{'s' if inversions > 1 else ''}")
        except TraceError as error:
            clock = "-"
            failures.add("clock", f"{spare.name} CLK is traced to no clock port, {error}")
        try:
            enable, inversions = connectivity.trace_root(spare.name, "SE")
            if enable != SCAN_ENABLE or inversions % 2:
                inverted = "inverted " if inversions % 2 else ""
                failures.add("scan enable", f"{spare.name} SE traces to {inverted}{enable}")
        except TraceError as error:
            failures.add("scan enable", f"{spare.name} SE is traced to no port, {error}")
        if spare.name in positions:
            index, place, length = positions[spare.name]
            chain = f"{index}", f"{place} of {length}"
        else:
            chain = "-", "-"
            reason = partial.get(spare.name)
            failures.add("scan chain", f"{spare.name} is on no scan chain" + (f" ({reason})" if reason else ""))
        rows.append((spare.name, spare.group, clock_net, clock, chain[0], chain[1], pins.get("D") or "-"))
    return rows, cuts, len(chains)


def compare_layout(spares, layout, connectivity, failures):
    """Spare pins must sit on the same nets in the DEF as in the netlist."""
    netlist = connectivity.netlist
    in_layout = collections.defaultdict(dict)
    for net, connections in layout.nets.items():
        for component, pin in connections:
            if component in spares:
                in_layout[component][pin] = net
    for name in sorted(spares):
        if name not in netlist.instances:
            continue
        pins = {pin: net for pin, net in connectivity.connections[name].items() if net is not None}
        for pin in sorted(set(pins) | set(in_layout.get(name, {}))):
            layout_net_name = in_layout.get(name, {}).get(pin)
            netlist_net = pins.get(pin)
            same = (layout_net_name is not None and netlist_net is not None and
                    netlist.root(layout_net_name) == netlist.root(netlist_net))
            if not same:
                failures.add("layout and netlist", f"{name} {pin} is on {layout_net_name or 'no net'} in the DEF "
                             f"and on {netlist_net or 'no net'} in the netlist")


def cell_size(master, orient, units):
    width, height = (round(value * units) for value in master.size)
    return (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--settings", required=True, help="layout settings that hold spare_mix and the reaches")
    parser.add_argument("--out", required=True, help="file for the full listing")
    parser.add_argument("--excerpt", help="file for the totals, the reach of each kind and a few groups and flops")
    parser.add_argument("--base-def", help="DEF of the base layout, which makes this an ECO layout whose spares may "
                        "be in use")

    def refuse(message):
        print(f"SPARES FAIL: {message}")
        sys.exit(1)

    parser.error = refuse
    options = parser.parse_args()

    failures = Failures()
    listing = [f"Spare cells of {options.def_path} and {options.netlist}" +
               (f", an ECO layout of {options.base_def}" if options.base_def else ""), ""]
    excerpt = []
    summary = None
    try:
        summary = report(options, failures, listing, excerpt)
    except InputError as error:
        failures.add("input", str(error))
    verdict = failures.verdict() if failures else f"SPARES PASS: {summary}"
    if failures:
        listing += ["Failures", *failures.lines(), ""]
    listing.append(verdict)
    excerpt.append(verdict)
    try:
        with open(options.out, "w") as stream:
            stream.write("\n".join(listing) + "\n")
        if options.excerpt:
            with open(options.excerpt, "w") as stream:
                stream.write("\n".join(excerpt) + "\n")
    except OSError as error:
        verdict = f"SPARES FAIL: cannot write the listing: {error}"
        failures.add("output", str(error))
    print(verdict)
    sys.exit(1 if failures else 0)


def report(options, failures, listing, excerpt):
    settings = read_settings(options.settings)
    mix, extra, reach, reach_kind = settings.mix, settings.extra, settings.reach, settings.kind_reach
    masters = read_lefs(options.lefs)
    for kind, cells in list(mix.items()) + list(extra.items()):
        for cell in cells:
            if cell not in masters:
                raise InputError(f"the {kind} cell {cell} of the settings is in no LEF")
    layout = read_def(options.def_path)
    units = layout.units
    netlist = read_netlist(options.netlist, layout.design)
    connectivity = Connectivity(netlist, masters)
    for name, (master, status, *_rest) in layout.components.items():
        if master not in masters:
            raise InputError(f"DEF component {name} is of {master}, which is in no LEF")
    macros = find_macros(layout, masters)
    eco = options.base_def is not None
    base = read_def(options.base_def) if eco else None

    spares = find_spares(layout, netlist, list(mix), failures)
    if not spares:
        failures.add("no spare found", f"no component named spare_* in {options.def_path}")
        return
    for spare in sorted(spares.values(), key=lambda item: item.name):
        if spare.status != "FIXED":
            failures.add("not fixed", f"{spare.name} is {spare.status or 'without a place'}")
    placed = {name: spare for name, spare in spares.items() if spare.x is not None}

    groups = collections.defaultdict(list)
    for spare in spares.values():
        groups[spare.group].append(spare)
    centres = group_centres(groups, masters, units)
    beside = {group: beside_face(macros, centre, settings, units) for group, centre in centres.items()}
    held = check_groups(groups, beside, mix, extra, failures)
    uses = spare_uses(spares, connectivity, masters)
    check_ties(spares, connectivity, masters, uses, eco, failures)
    check_uses(spares, uses, connectivity, eco, failures)
    if eco:
        check_base(spares, uses, base, masters, units, failures)
    used = sorted(name for name, use in uses.items() if not use.free)
    flop_rows, cuts, chain_count = check_flops(spares, connectivity, failures)
    compare_layout(spares, layout, connectivity, failures)

    # group lines
    clocks = collections.defaultdict(set)
    for name, _group, _net, clock, *_rest in flop_rows:
        clocks[spares[name].group].add(clock)
    kinds = list(mix)
    group_lines = [f"{'group':6} {'x um':>8} {'y um':>8} {'clock':6} {'cells':>5} " +
                   " ".join(f"{kind:>{max(len(kind), 2)}}" for kind in kinds) + f"  {'mix':8}  beside pin face"]
    for group, members in sorted(groups.items()):
        if group in centres:
            place = f"{um(centres[group][0], units):>8} {um(centres[group][1], units):>8}"
        else:
            place = f"{'-':>8} {'-':>8}"
        group_clocks = sorted(clocks.get(group, set()) - {"-"})
        if len(group_clocks) > 1:
            failures.add("clock", f"{group} mixes the clocks {' and '.join(group_clocks)}")
        clock = "/".join(group_clocks) or "-"
        counts = collections.Counter(spare.kind for spare in members)
        macro = beside.get(group)
        group_lines.append(f"{group:6} {place} {clock:6} {len(members):5d} " +
                           " ".join(f"{counts.get(kind, 0):>{max(len(kind), 2)}}" for kind in kinds) +
                           f"  {held[group]:8}  {f'{macro.side} {macro.name}' if macro else '-'}")

    # macro pins to the nearest pin-face group
    pin_reach = face_reach(macros, centres, held)
    macro_lines = [f"{'macro':44} {'face':5} {'face x um':>9} {'pins':>4} {'largest um':>10}  {'group':6} pin"]
    for macro in sorted(macros, key=lambda item: (-(pin_reach[item.name] or (0,))[0], item.name)):
        worst = pin_reach[macro.name]
        found = f"{um(worst[0], units):>10}  {worst[2]:6} {worst[1]}" if worst else f"{'-':>10}  no pin-face group"
        macro_lines.append(f"{macro.name:44} {macro.side:5} {um(macro.face_x, units):>9} {len(macro.pins):4d} "
                           f"{found}")

    flop_lines = [f"{'flop':24} {'clock net':28} {'root':5} {'chain':>5} {'position':>12}  D net"]
    for name, _group, net, clock, chain, position, data in flop_rows:
        flop_lines.append(f"{name:24} {net:28} {clock:5} {chain:>5} {position:>12}  {data}")

    use_lines = [f"{'spare':24} {'cell':22} connections"]
    for name in used:
        use_lines.append(f"{name:24} {spares[name].master:22} {uses[name].text()}")

    # reach of each kind
    # spare_kind_reach holds for the base layout, and an ECO layout reports the reach of its free spares.
    rows = layout.rows
    kind_lines = [f"{'kind':6} {'largest um':>10}  {'row':12} {'site x um':>9} {'site y um':>9}  nearest"]
    worst_kinds = {}
    free = "free " if eco else ""
    for kind in kinds:
        points = [(spare.x, spare.y, spare.name) for spare in placed.values()
                  if spare.kind == kind and not (eco and spare.name in used)]
        _per_row, worst = kind_reach(rows, points)
        worst_kinds[kind] = worst
        if worst is None:
            kind_lines.append(f"{kind:6} {'-':>10}  no placed {free}{kind}")
            if not eco:
                failures.add("kind reach", f"no {kind} is placed")
            continue
        distance, row, x, y, nearest = worst
        kind_lines.append(f"{kind:6} {um(distance, units):>10}  {row:12} {um(x, units):>9} {um(y, units):>9}  "
                          f"{nearest}")
        if not eco and distance > round(reach_kind * units):
            failures.add("kind reach", f"{kind} is {um(distance, units)} um from the site at ({um(x, units)}, "
                         f"{um(y, units)}) of {row}, over spare_kind_reach {reach_kind:g} um")

    nearest = row_group_reach(rows, [(spare.x, spare.y, spare.group) for spare in placed.values()])
    nearest = {name: found for name, found in nearest.items() if found is not None}
    far_rows = [(distance, name, group) for name, (distance, group) in nearest.items()
                if distance > round(reach * units)]
    for distance, name, group in sorted(far_rows, reverse=True):
        failures.add("row reach", f"{name} is {um(distance, units)} um from its nearest group {group}, "
                     f"over spare_reach {reach:g} um")
    row_worst = max(((distance, name, group) for name, (distance, group) in nearest.items()), default=None)
    if row_worst is None:
        failures.add("row reach", "no spare is placed")

    # totals
    cells, area, spare_area = 0, 0.0, 0.0
    for name, (master, status, *_rest) in layout.components.items():
        if status not in ("PLACED", "FIXED") or PHYSICAL.match(master) or masters[master].kind == "BLOCK":
            continue
        width, height = masters[master].size
        cells += 1
        area += width * height
        if name in placed:
            spare_area += width * height
    if not cells:
        raise InputError(f"{options.def_path} places no standard cell")
    face_count = sum(1 for group in groups if beside.get(group))
    held_count = sum(1 for group in groups if held[group] == "pin-face")
    cell_share, area_share = 100.0 * len(placed) / cells, 100.0 * spare_area / area
    totals = [f"{'groups':22} {len(groups)} ({face_count} beside a macro pin face, {held_count} with the pin-face "
              f"mix)",
              f"{'spare cells':22} {len(spares)}, {spare_area:.2f} um2",
              f"{'placed standard cells':22} {cells}, {area:.2f} um2 (no taps, fillers, decaps or macros)",
              f"{'spare share':22} {cell_share:.2f}% of the cells, {area_share:.2f}% of the cell area"]
    if row_worst:
        row_line = (f"Row segments to the nearest group: largest {um(row_worst[0], units)} um, {row_worst[1]} to "
                    f"{row_worst[2]}, spare_reach {reach:g} um")
    else:
        row_line = "Row segments to the nearest group: no placed spare"

    listing += ["Groups", *group_lines, "", "Flops", *flop_lines, ""]
    listing += ["Macro signal pins to the nearest group with the pin-face mix, farthest pin of each macro",
                *(macro_lines if macros else ["no macro"]), ""]
    if cuts:
        listing += ["Scan chains not traced whole", *cuts, ""]
    if used or eco:
        listing += [f"Spares in use, {len(used)}", *(use_lines if used else ["none"]), ""]
    bound = (f"not bounded on an ECO layout (spare_kind_reach {reach_kind:g} um holds for the base)" if eco else
             f"spare_kind_reach {reach_kind:g} um")
    listing += [f"Row sites to the nearest {free}spare of each kind, {bound}", *kind_lines, "",
                row_line, "", "Totals", *totals, ""]

    # excerpt
    excerpt += ["Totals", *("  " + line for line in totals), row_line]
    if used or eco:
        excerpt += [f"Spares in use, {len(used)}{':' if used else ''}", *("  " + line for line in use_lines[:13])]
        if len(use_lines) > 13:
            excerpt.append(f"  and {len(use_lines) - 13} more")
    excerpt += [f"Row sites to the nearest {free}spare of each kind, largest in um, {bound}:"]
    reached = [f"{kind} {um(worst_kinds[kind][0], units) if worst_kinds[kind] else '-'}" for kind in kinds]
    excerpt += ["  " + ", ".join(reached[start:start + 5]) for start in range(0, len(reached), 5)]
    farthest = macro_lines[1:6] if macros else ["no macro"]
    excerpt += [f"Macro signal pins to the nearest pin-face group, the {len(farthest)} farthest of "
                f"{len(macros)} macros:", *("  " + line for line in macro_lines[:1] + farthest)]
    excerpt += [f"Groups, {min(5, len(group_lines) - 1)} of {len(group_lines) - 1}:", "  " + group_lines[0]]
    excerpt += ["  " + line for line in spread(group_lines[1:], 5)]
    excerpt += [f"Flops, {min(5, len(flop_lines) - 1)} of {len(flop_lines) - 1}, on {chain_count} chains:",
                "  " + flop_lines[0]]
    excerpt += ["  " + line for line in spread(flop_lines[1:], 5)]

    worst_kind = max(((worst[0], kind) for kind, worst in worst_kinds.items() if worst), default=(0, "-"))
    worst_pin = max(((worst[0], name) for name, worst in pin_reach.items() if worst), default=None)
    pin_text = f"macro pins within {um(worst_pin[0], units)} um of a pin-face group, " if worst_pin else ""
    if eco:
        kind_text = (f"{len(used)} spares in use, free spares' kind reach {um(worst_kind[0], units)} um "
                     f"({worst_kind[1]}), not bounded")
    else:
        kind_text = f"kind reach {um(worst_kind[0], units)} um ({worst_kind[1]}) of {reach_kind:g} um"
    return (f"{len(groups)} groups ({face_count} at pin faces), {len(spares)} spare cells, {cell_share:.2f}% of the "
            f"cells and {area_share:.2f}% of the cell area, row reach {um(row_worst[0], units) if row_worst else '-'} "
            f"of {reach:g} um, {kind_text}, {pin_text}{len(flop_rows)} flops on {chain_count} chains")


def spread(lines, count):
    if len(lines) <= count:
        return lines
    return [lines[round(step * (len(lines) - 1) / (count - 1))] for step in range(count)]


if __name__ == "__main__":
    main()
