#!/usr/bin/env python3
"""Prints the RTL files that design.json (or the file that DESIGN_JSON names) lists, and fails if one is missing."""

import json
import os
import sys

with open(os.environ.get("DESIGN_JSON") or "design.json") as stream:
    files = json.load(stream)["files"]
missing = [path for path in files if not os.path.isfile(path)]
if missing:
    sys.exit(f"design.json names missing files: {' '.join(missing)}")
print(" ".join(files))
