#!/usr/bin/env python3
"""Splices the wiring of the listed nets from a routed DEF into the patched DEF that they came from.

Every other line of the patched DEF is kept as it is. Each listed net must stand unrouted in the patched DEF and
routed, with the same connections, in the routed one, and vias that the router defined join the VIAS section.
"""

import argparse
import re
import sys


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.strip() == f"END {name}"), None)
    if start is None or end is None or end < start:
        sys.exit(f"splice_nets: no {name} section")
    return start, end


def entries(lines, start, end):
    """Entries of a DEF section, by name, each as its list of lines."""
    result = {}
    name = None
    for line in lines[start + 1:end]:
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            name = match.group(1)
            if name in result:
                sys.exit(f"splice_nets: {name} stands twice")
            result[name] = []
        if name is None:
            sys.exit(f"splice_nets: unparsed line {line!r}")
        result[name].append(line)
    return result


def connections(entry):
    text = " ".join(entry)
    head = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def routing(entry):
    return re.search(r"\+ (ROUTED|FIXED|COVER)\b", " ".join(entry)) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as stream:
        nets = [line.strip() for line in stream if line.strip()]
    if not nets:
        sys.exit("splice_nets: no nets to splice")
    with open(args.patched) as stream:
        patched = stream.read().split("\n")
    with open(args.routed) as stream:
        routed = stream.read().split("\n")

    patched_start, patched_end = section(patched, "NETS")
    routed_start, routed_end = section(routed, "NETS")
    patched_nets = entries(patched, patched_start, patched_end)
    routed_nets = entries(routed, routed_start, routed_end)
    wanted = {}
    for name in nets:
        key = name
        if key not in patched_nets or key not in routed_nets:
            sys.exit(f"splice_nets: {name} is missing from the {'patched' if key not in patched_nets else 'routed'} DEF")
        if routing(patched_nets[key]):
            sys.exit(f"splice_nets: {name} is already routed in the patched DEF")
        if connections(patched_nets[key]) != connections(routed_nets[key]):
            sys.exit(f"splice_nets: {name} has other connections in the routed DEF")
        if len(connections(routed_nets[key])) > 1 and not routing(routed_nets[key]):
            sys.exit(f"splice_nets: {name} was left unrouted")
        wanted[key] = routed_nets[key]

    # vias that the router defined
    vias_start, vias_end = section(patched, "VIAS")
    patched_vias = entries(patched, vias_start, vias_end)
    routed_vias = entries(routed, *section(routed, "VIAS"))
    used = set()
    for entry in wanted.values():
        used.update(re.findall(r"\)\s+(\w+)(?=\s|;|$)", " ".join(entry)))
    added = []
    for via in sorted(used):
        if via in routed_vias and via not in patched_vias:
            added.extend(routed_vias[via])
        elif via in routed_vias and routed_vias[via] != patched_vias[via]:
            sys.exit(f"splice_nets: via {via} differs between the two DEFs")

    out = []
    spliced = 0
    name = None
    for index, line in enumerate(patched):
        if index == vias_start and added:
            count = int(re.match(r"^VIAS (\d+) ;", line).group(1)) + sum(1 for l in added if l.lstrip().startswith("- "))
            out.append(f"VIAS {count} ;")
            continue
        if index == vias_end and added:
            out.extend(added)
        if patched_start < index < patched_end:
            match = re.match(r"^\s*- (\S+)", line)
            if match:
                name = match.group(1)
                if name in wanted:
                    out.extend(wanted[name])
                    spliced += 1
            if name in wanted:
                continue
        out.append(line)
    if spliced != len(wanted):
        sys.exit(f"splice_nets: spliced {spliced} of {len(wanted)} nets")
    with open(args.out, "w") as stream:
        stream.write("\n".join(out))
    print(f"splice_nets: {spliced} nets spliced, {len(added) and sum(1 for l in added if l.lstrip().startswith('- '))} vias added")


if __name__ == "__main__":
    main()
