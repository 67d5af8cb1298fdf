#!/usr/bin/env python3
"""Prints the RTL files that design.json names, and fails if one is missing."""

import json
import os
import sys

with open("design.json") as stream:
    files = json.load(stream)["files"]
missing = [path for path in files if not os.path.isfile(path)]
if missing:
    sys.exit(f"design.json names missing files: {' '.join(missing)}")
print(" ".join(files))
