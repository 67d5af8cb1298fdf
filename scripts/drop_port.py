#!/usr/bin/env python3
"""Turns an output port of a flat Verilog netlist into an inner wire, for a comparison that leaves it out."""

import re
import sys

netlist, port = sys.argv[1], sys.argv[2]
with open(netlist) as stream:
    text = stream.read()

header_end = text.index(";")
header = text[:header_end]
ports = [name.strip() for name in header[header.index("(") + 1:header.rindex(")")].split(",")]
if port not in ports:
    sys.exit(f"{netlist} has no port {port}")
kept = ",\n    ".join(name for name in ports if name != port)
header = header[:header.index("(") + 1] + kept + ")"

body = text[header_end:]
declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;\n", re.M)
if not declaration.search(body):
    sys.exit(f"{netlist} does not declare the output {port}")
# A netlist that declares the port's wire too keeps that, and the output line goes.
if re.search(rf"^\s*wire\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;", body, re.M):
    body = declaration.sub("", body, count=1)
else:
    body = declaration.sub(rf"\1wire\2{port};\n", body, count=1)
sys.stdout.write(header + body)
