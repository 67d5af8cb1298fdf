"""Join the clock gate reports of the bench runs: every run must pass the bench, and every gate must be checked in
every run and seen open and shut."""

import argparse
import pathlib
import re
import sys

GATE = re.compile(r"^GATE (\S+) open (\d+) shut (\d+) unknown (\d+) mismatches (\d+)$")
SUMMARY = re.compile(r"^GATES (\d+) clock gates in the design, (\d+) checked over (\d+) clk and (\d+) hclk cycles: .*, "
                     r"(\d+) unknown gate cycles, (\d+) mismatches")


def read_run(log):
    gates = {}
    summary = None
    verdicts = []
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("BENCH "):
            verdicts.append(line.strip())
        match = GATE.match(line)
        if match:
            name = match.group(1).split("u_gate_check.", 1)[-1]
            gates[name] = [int(value) for value in match.group(2, 3, 4, 5)]
        elif line.startswith("GATE "):
            sys.exit(f"{log}: gate line not understood: {line}")
        elif line.startswith("GATES "):
            summary = SUMMARY.match(line)
            if not summary:
                sys.exit(f"{log}: summary line not understood: {line}")
    if summary is None:
        sys.exit(f"{log}: no gate summary")
    return gates, [int(value) for value in summary.groups()], verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", nargs="+", required=True, type=pathlib.Path)
    parser.add_argument("--never-open", action="append", default=[], metavar="NAME",
                        help="gates that no run opens, with * as the only wildcard; each must match and stay shut")
    args = parser.parse_args()
    listed = [re.compile(re.escape(name).replace(r"\*", ".*")) for name in args.never_open]

    totals = {}
    clk_cycles = 0
    hclk_cycles = 0
    failures = []
    names = None
    for log in args.logs:
        gates, (design, checked, clk, hclk, unknown, mismatches), verdicts = read_run(log)

        # A run that the bench failed or cut short (an error limit, the watchdog) saw less than its share.
        if verdicts != ["BENCH PASS"]:
            failures.append(f"{log.stem}: no BENCH PASS from the bench ({'; '.join(verdicts) or 'no verdict'})")
        if design == 0 or design != checked or len(gates) != design:
            failures.append(f"{log.stem}: {design} gates in the design, {checked} checked, {len(gates)} reported")
        if mismatches:
            failures.append(f"{log.stem}: {mismatches} mismatches")
        if names is None:
            names = set(gates)
        elif set(gates) != names:
            failures.append(f"{log.stem}: reports other gates than {args.logs[0].stem}")
        clk_cycles += clk
        hclk_cycles += hclk
        for name, counts in gates.items():
            total = totals.setdefault(name, [0, 0, 0, 0])
            for i, value in enumerate(counts):
                total[i] += value

    is_listed = {name: any(pattern.fullmatch(name) for pattern in listed) for name in totals}
    never_open = sorted(name for name, (opened, _, _, _) in totals.items() if opened == 0 and not is_listed[name])
    never_shut = sorted(name for name, (_, shut, _, _) in totals.items() if shut == 0)
    listed_open = sorted(name for name, (opened, _, _, _) in totals.items() if opened > 0 and is_listed[name])
    for name in never_open:
        print(f"never open: {name}")
    for name in never_shut:
        print(f"never shut: {name}")
    for name in listed_open:
        print(f"listed as never open, but opened: {name}")
    if never_open or never_shut or listed_open:
        failures.append(f"{len(never_open)} gates never seen open, {len(never_shut)} never seen shut, "
                        f"{len(listed_open)} listed as never open but opened")
    for pattern, name in zip(listed, args.never_open):
        if not any(pattern.fullmatch(gate) for gate in totals):
            failures.append(f"no gate matches {name}")
    unknown = sum(counts[2] for counts in totals.values())
    if unknown:
        failures.append(f"{unknown} gate cycles with an unknown enable")
    listed_count = sum(is_listed.values())

    if failures:
        print("\n".join(failures))
        print(f"GATES FAIL in {len(args.logs)} runs")
        sys.exit(1)
    opened = "each seen open and shut" if not listed_count else \
        f"each seen shut and all but {listed_count} listed ones seen open"
    print(f"GATES PASS: {len(totals)} clock gates matched their load conditions in every cycle of {len(args.logs)} runs "
          f"that the bench passed "
          f"({clk_cycles} clk and {hclk_cycles} hclk cycles), {opened}, no enable unknown")


if __name__ == "__main__":
    main()
