"""Reader for flat gate-level Verilog: port declarations, assigns and cell instances."""

import collections
import re

TOKEN = re.compile(r"""(?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
    |(?P<name>\\\S+|[A-Za-z_][\w$]*)
    |(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    |(?P<symbol>[()\[\],;.:={}#])
    |(?P<bad>.)""", re.S | re.X)

# net is the plain name with its bit, text the source as written, start and end its offsets in the file
Reference = collections.namedtuple("Reference", "net text start end")


class ReadError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, start):
        self.cell, self.name, self.start, self.end = cell, name, start, None
        # pin to its references, one for each part of a concatenation and none for an empty connection
        self.pins = {}
        self.concatenated = ()

    def net(self, pin):
        references = self.pins.get(pin) or []
        return references[0].net if len(references) == 1 else None

    def raw(self, pin):
        return self.pins[pin][0].text


class Module:
    def __init__(self, name, start):
        self.name, self.start = name, start
        # port bit to input, output or inout, in the order of declaration
        self.ports = {}
        self.assigns = []
        self.instances = []


def read_modules(text, path, single=False):
    """Modules of a netlist in file order, where single asks for exactly one."""
    tokens = []
    for match in TOKEN.finditer(text):
        if match.lastgroup == "skip":
            continue
        if match.lastgroup == "bad":
            line = text.count("\n", 0, match.start()) + 1
            raise ReadError(f"{path}: line {line}: cannot parse '{match.group()}'")
        tokens.append((match.lastgroup, match.group(), match.start(), match.end()))
    tokens.append(("end", "", len(text), len(text)))
    position = 0

    def fail(message):
        line = text.count("\n", 0, tokens[position][2]) + 1
        raise ReadError(f"{path}: line {line}: {message}")

    def take(expected=None, kind=None):
        nonlocal position
        token = tokens[position]
        if (expected is not None and token[1] != expected) or (kind is not None and token[0] != kind):
            fail(f"expected {expected or kind}, found '{token[1]}'")
        position += 1
        return token

    def name():
        value = take(kind="name")[1]
        return value[1:] if value.startswith("\\") else value

    def reference():
        kind, value, start, end = tokens[position]
        if kind == "number" and "'" in value:
            take()
            return Reference(value, value, start, end)
        net = name()
        if tokens[position][1] == "[":
            take("[")
            bit = take(kind="number")[1]
            if tokens[position][1] == ":":
                fail("part selects are not supported")
            end = take("]")[3]
            net = f"{net}[{bit}]"
        return Reference(net, text[start:end], start, end)

    def read_declaration(module):
        keyword = take()[1]
        if tokens[position][1] in ("wire", "reg"):
            take()
        bits = [None]
        if tokens[position][1] == "[":
            take("[")
            high = int(take(kind="number")[1])
            take(":")
            low = int(take(kind="number")[1])
            take("]")
            bits = range(min(high, low), max(high, low) + 1)
        while True:
            declared = name()
            if keyword != "wire":
                for bit in bits:
                    module.ports[declared if bit is None else f"{declared}[{bit}]"] = keyword
            if tokens[position][1] != ",":
                break
            take(",")
        take(";")

    def read_instance(module, names):
        start = tokens[position][2]
        cell = name()
        if tokens[position][1] == "#":
            fail("parameters on cell instances are not supported")
        instance = Instance(cell, name(), start)
        take("(")
        while tokens[position][1] != ")":
            take(".")
            pin = name()
            take("(")
            references = []
            if tokens[position][1] == "{":
                take("{")
                instance.concatenated += (pin,)
                references.append(reference())
                while tokens[position][1] == ",":
                    take(",")
                    references.append(reference())
                take("}")
            elif tokens[position][1] != ")":
                references.append(reference())
            take(")")
            instance.pins[pin] = references
            if tokens[position][1] == ",":
                take(",")
            elif tokens[position][1] != ")":
                fail(f"expected ',' or ')', found '{tokens[position][1]}'")
        take(")")
        instance.end = take(";")[3]
        if instance.name in names:
            fail(f"instance {instance.name} appears twice")
        names.add(instance.name)
        module.instances.append(instance)

    def read_module():
        start = take("module")[2]
        module = Module(name(), start)
        take("(")
        while tokens[position][1] != ")":
            name()
            if tokens[position][1] == ",":
                take(",")
        take(")")
        take(";")
        names = set()
        while tokens[position][1] != "endmodule":
            keyword = tokens[position][1]
            if keyword in ("input", "output", "inout", "wire"):
                read_declaration(module)
            elif keyword == "assign":
                take()
                left = reference()
                take("=")
                module.assigns.append((left, reference()))
                take(";")
            elif tokens[position][0] == "name":
                read_instance(module, names)
            else:
                fail(f"cannot parse '{keyword}'")
        take("endmodule")
        return module

    modules = [read_module()] if single else []
    while tokens[position][0] != "end":
        if single:
            fail("holds more than one module")
        modules.append(read_module())
    return modules
