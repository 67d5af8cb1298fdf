"""Reading a flat gate netlist and tracing its scan chains."""

import re

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;", re.M)
MODEL = re.compile(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", re.M | re.S)
MODEL_OUTPUT = re.compile(r"^\s*output\s+(?:reg\s+)?([\w\s,]+);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
CONSTANT = re.compile(r"^\d*'[bhd][0-9a-fA-FxXzZ]+$")

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")


class TraceError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.span = span


def cell_outputs(models_text):
    """Output pins of every cell model, by cell name."""
    outputs = {}
    for match in MODEL.finditer(models_text):
        pins = set()
        for declaration in MODEL_OUTPUT.finditer(match.group(2)):
            pins.update(name.strip() for name in declaration.group(1).split(",") if name.strip())
        outputs[match.group(1)] = pins
    return outputs


class Netlist:
    def __init__(self, text, outputs):
        self.text = text
        self.ports = {}
        for match in PORT.finditer(text):
            direction, high, low, name = match.groups()
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
        self.aliases = {left.strip(): right.strip() for left, right in ASSIGN.findall(text)}
        self.instances = {}
        self.drivers = {}
        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell in KEYWORDS:
                continue
            name = name.strip()
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
            instance = Instance(cell, name, pins, match.span())
            self.instances[name] = instance
            for pin in outputs.get(cell, ()):
                if pin in pins:
                    self.drivers[pins[pin]] = (instance, pin)
        if not self.instances:
            raise TraceError("the netlist holds no cell instances")

    def driver(self, net):
        for _ in range(len(self.aliases) + 1):
            if net not in self.aliases:
                break
            net = self.aliases[net]
        else:
            raise TraceError(f"the assignments to net {net} form a loop")
        if CONSTANT.match(net):
            raise TraceError(f"a chain or clock is tied to the constant {net}")
        if self.ports.get(net) == "input":
            return None
        if net not in self.drivers:
            raise TraceError(f"net {net} has no driver among the cells and input ports")
        return self.drivers[net]

    def clock_port(self, instance, pin="CLK"):
        """The input port behind a clock pin, through buffers, inverters and clock gates."""
        net = instance.pins.get(pin)
        for _ in range(64):
            if net is None:
                raise TraceError(f"{instance.name} has no clock connection")
            found = self.driver(net)
            if found is None:
                return net
            cell = found[0]
            if BUFFER.match(cell.cell) or INVERTER.match(cell.cell):
                net = cell.pins.get("A")
            elif CLOCK_GATE.match(cell.cell):
                net = cell.pins.get("CLK")
            else:
                raise TraceError(f"the clock of {instance.name} passes through {cell.cell} {cell.name}")
        raise TraceError(f"the clock of {instance.name} is too deep to trace")

    def chain(self, index):
        """Flops of chain index from scan_in to scan_out, and the number of inversions along it."""
        output = f"scan_out[{index}]"
        if self.ports.get(output) != "output":
            raise TraceError(f"the netlist has no output port {output}")
        net = output
        flops = []
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise TraceError(f"chain {index} loops at net {net}")
            seen.add(net)
            found = self.driver(net)
            if found is None:
                if net != f"scan_in[{index}]":
                    raise TraceError(f"chain {index} starts at input {net}, not at scan_in[{index}]")
                break
            cell, pin = found
            if BUFFER.match(cell.cell):
                net = cell.pins.get("A")
            elif INVERTER.match(cell.cell):
                inversions += 1
                net = cell.pins.get("A")
            elif SCAN_FLOP.match(cell.cell):
                if pin == "QN":
                    inversions += 1
                flops.append(cell)
                net = cell.pins.get("SI")
            else:
                raise TraceError(f"chain {index} passes through {cell.cell} {cell.name}, which is no buffer, inverter or scan flop")
            if net is None:
                raise TraceError(f"chain {index} is open at {cell.name}")
            if CONSTANT.match(net):
                raise TraceError(f"chain {index} is cut at {cell.name}, whose {'SI' if SCAN_FLOP.match(cell.cell) else 'A'} is tied to {net}")
        flops.reverse()
        return flops, inversions
