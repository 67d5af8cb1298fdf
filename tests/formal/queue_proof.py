"""Prove the greatest demand on a bank queue with SymbiYosys, in proof steps run side by side.

The RTL comes from a folder of design files, release 1.2's or a patched copy, and the walker's
credits per bank from its package. With --slots, the script instead reports for each slot whether
it can hold an entry and which port or read can fill it, from a search for traces and a proof of
the facts that it does not find.
"""

import argparse
import csv
import io
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
DESIGN = [
    "mra_pkg.sv",
    "mra_clock_gate.sv",
    "mra_walker_issue.sv",
    "mra_lanes.sv",
    "mra_bank_queue.sv",
    "mra_sram_counter.sv",
    "mra_bank_pipe.sv",
    "mra_bank.sv",
    "mra_ahb_core.sv",
]
HARNESS = ["tests/formal/mra_icg_model.sv", "tests/formal/mra_queue_proof.sv"]
MODELS = ["tests/formal/mra_counter_macro_model.v", "tests/formal/mra_queue_proof_clock.v"]
TOP = "mra_queue_proof_clock"

# Groups of the harness. The lemmas hold whatever the credits, each proved in a step of its own.
# Credit conservation, the credits on their way back and the demand bound hold only together,
# since a dropped update breaks each of the others.
LEMMAS = ["AGE", "ISSUE", "WALKER", "PAIR"]
READS = ["READ", "SPACING"]
JOINT = ["CREDIT", "CHAIN", "DEMAND"]

# Each step proves its groups, assuming only groups that other steps prove, on the harness with the
# AHB-Lite core making the reads (core) or with a free read request (free). A free request can do
# all that the core does, so a group proved without the core holds with it. The queue bound is
# proved without the core, under the read spacing that the core step proves, and the peaks are
# searched for with the core, so that the bounds are reached by real reads. A solver step is one
# clock phase. The joint step looks back five cycles. The peak search runs sixteen cycles, past
# the fourteen that the deepest peak of the credit counts tried takes.
STEPS = [
    ("walker", "free", "prove", 2, ["WALKER"], [], "smtbmc yices"),
    ("age", "free", "prove", 2, ["AGE"], [], "smtbmc yices"),
    ("issue", "free", "prove", 2, ["ISSUE"], ["AGE"], "smtbmc yices"),
    ("pair", "free", "prove", 2, ["PAIR"], ["WALKER"], "smtbmc yices"),
    ("read", "core", "prove", 4, READS, ["ISSUE"], "smtbmc yices"),
    ("demand", "free", "prove", 10, JOINT, LEMMAS + ["SPACING"], "smtbmc yices"),
    ("fill", "free", "prove", 2, ["FILL"], LEMMAS + ["SPACING"] + JOINT, "smtbmc yices"),
    ("peak", "core", "cover", 32, ["PEAK"], LEMMAS + READS + JOINT + ["FILL"], "smtbmc yices"),
]

# A search for a breach with the core, run only when the joint step does not prove, for its trace.
# A search that finds none proves nothing.
REACH = ("reach", "core", "bmc", 32, JOINT + ["FILL"], LEMMAS + READS, "smtbmc yices")

# The slot facts rest on the steps above, and each one either gets a trace from the search or a
# proof that it never happens. The search runs sixteen cycles.
SLOT_STEPS = [
    ("slots_reach", "core", "bmc", 32, ["SLOT"], LEMMAS + READS + JOINT, "smtbmc --keep-going yices"),
    ("slots_never", "free", "prove", 0, ["SLOT"], LEMMAS + ["SPACING"] + JOINT, "abc --keep-going pdr"),
]


def package_credits(rtl):
    """Walker credits per bank, from the package of the RTL folder."""
    package = (rtl / "mra_pkg.sv").read_text()
    lane = re.search(r"localparam\s+int\s+LANE_CREDITS\s*=\s*(\d+)\s*;", package)
    if lane:
        return int(lane.group(1)), "LANE_CREDITS"
    depth = re.search(r"localparam\s+int\s+QUEUE_DEPTH\s*=\s*(\d+)\s*;", package)
    if depth:
        return int(depth.group(1)) - 1, "QUEUE_DEPTH - 1"
    sys.exit(f"QUEUE PROOF FAIL: no LANE_CREDITS or QUEUE_DEPTH in {rtl / 'mra_pkg.sv'}")


def sources(rtl):
    return [rtl / name for name in DESIGN] + [ROOT / name for name in HARNESS]


def write_job(path, steps, rtl, credits, args):
    lines = ["[tasks]"] + [step[0] for step in steps] + ["", "[options]"]
    for name, harness, mode, depth, proved, assumed, engine in steps:
        lines.append(f"{name}: mode {mode}")
        if depth:
            lines.append(f"{name}: depth {depth}")
    lines += ["multiclock on", f"timeout {args.timeout}", "", "[engines]"]
    lines += [f"{name}: {engine}" for name, harness, mode, depth, proved, assumed, engine in steps]
    # The models go in first, so that the SystemVerilog reader finds the counter macro.
    lines += ["", "[script]", "read_verilog -formal " + " ".join(pathlib.Path(model).name for model in MODELS)]
    parameters = f"-G CREDITS={credits} -G DEMAND_BOUND={args.demand} -G LANE_BOUND={args.lane}"
    for name, harness, mode, depth, proved, assumed, engine in steps:
        defines = ([f"-D PROVE_{group}" for group in proved] + [f"-D ASSUME_{group}" for group in assumed]
                   + (["-D READS_FROM_CORE"] if harness == "core" else []))
        lines.append(f"{name}: read_slang {' '.join(defines)} {parameters} "
                     + " ".join(source.name for source in sources(rtl)) + " --top mra_queue_proof")
    # The queue's own merge assertions need invariants that these steps do not carry, so they are
    # left to simulation. The harness states its fill assertions again under the demand group.
    lines += [
        f"hierarchy -top {TOP}",
        "chformal -remove t:$check a:src=*mra_bank_queue.sv* %i",
        f"prep -top {TOP}",
        "",
        "[files]",
    ]
    lines += [str(source) for source in sources(rtl)] + [str(ROOT / model) for model in MODELS]
    path.write_text("\n".join(lines) + "\n")


def run_job(out, job_name, steps, rtl, credits, args):
    out.mkdir(parents=True, exist_ok=True)
    job = out / f"{job_name}.sby"
    write_job(job, steps, rtl, credits, args)
    start = time.monotonic()
    result = subprocess.run(["sby", "-f", "-j", str(args.jobs), job.name], cwd=out)
    return result.returncode, time.monotonic() - start


def clock_edge(step):
    # one solver step a clock phase, and the state after edge e is seen at steps 2e - 1 and 2e
    return (int(step) + 1) // 2


def step_result(folder):
    """Status of one step, its failed assertions and covers, each with its clock edge, and its trace."""
    status_file = folder / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "MISSING"
    found = {}
    log = folder / "logfile.txt"
    if log.exists():
        for line in log.read_text(errors="replace").splitlines():
            match = re.search(r"summary: +(?:failed assertion|reached cover statement) \S*?(\w+) at (.*)", line)
            if match and match.group(1) not in found:
                step = re.search(r"step (\d+)", match.group(2))
                found[match.group(1)] = f"at clock edge {clock_edge(step.group(1))}" if step else ""
            match = re.search(r"Unreached cover statement at \S+: (\w+)", line)
            if match:
                found[match.group(1)] = "not reached"
            match = re.search(r"summary: counterexample trace: (\S+)", line)
            if match:
                found["trace"] = match.group(1)
    return status, found


def describe(found):
    names = sorted(found, key=lambda name: name == "trace")
    return ", ".join(f"{name} {found[name]}".strip() for name in names)


def report_steps(out, job_name, steps):
    results = {}
    for name, harness, mode, depth, proved, assumed, engine in steps:
        status, found = step_result(out / f"{job_name}_{name}")
        print(f"step {name} ({mode} {depth}, {harness} reads): {status}" + (f", {describe(found)}" if found else ""))
        results[name] = (status, found)
    return results


def prove(args, rtl, credits, source):
    code, seconds = run_job(args.out, "queue_proof", STEPS, rtl, credits, args)
    results = report_steps(args.out, "queue_proof", STEPS)
    failures = [f"{name} {status}" + (f" ({describe(found)})" if found else "")
                for name, (status, found) in results.items() if status != "PASS"]
    if code != 0 and not failures:
        failures.append(f"sby exit {code}")
    peaks = results["peak"][1]
    for cover in ("demand_reached", "lane_reached"):
        if results["peak"][0] == "PASS" and not peaks.get(cover, "").startswith("at clock edge"):
            failures.append(f"peak {cover} not found")
    if results["demand"][0] != "PASS":
        reach_code, reach_seconds = run_job(args.out, "queue_reach", [REACH], rtl, credits, args)
        seconds += reach_seconds
        status, found = report_steps(args.out, "queue_reach", [REACH])[REACH[0]]
        failures.append(f"reach {status}" + (f" ({describe(found)})" if found else ""))
    if failures:
        print(f"QUEUE PROOF FAIL: {'; '.join(failures)}, with {credits} credits ({source}), "
              f"demand bound {args.demand} and {args.lane} lane entries ({seconds:.0f} s)")
        sys.exit(1)
    print(f"QUEUE PROOF PASS: with {credits} credits, bank 0 queue demand is at most {args.demand} "
          f"(reached {peaks['demand_reached']}), with at most {args.lane} lane entries held "
          f"(reached {peaks['lane_reached']}), {len(STEPS)} steps in {seconds:.0f} s")


def slot_report(out):
    report = subprocess.run(["sby", "--status", "--statusfmt", "csv", "queue_proof_slots_reach"],
                            cwd=out, capture_output=True, text=True)
    table = report.stdout[report.stdout.find("time,task_name"):]
    if report.returncode != 0 or not table:
        sys.exit(f"slot facts: no status table: {report.stderr.strip()}")
    facts = {}
    for row in csv.DictReader(io.StringIO(table)):
        name = re.sub(r"^.*?u_proof\.", "", row["name"]).replace("\\", "")
        if "never" not in name:
            continue
        entry = facts.setdefault(name, {"edge": None, "trace": "", "proved": False})
        if row["task_name"] == "slots_reach" and row["status"] == "FAIL" and row["depth"]:
            step = int(row["depth"])
            # a fill shows in the low phase before its edge, an entry after it
            edge = step // 2 + 1 if "fill" in name or "beside" in name else clock_edge(step)
            if entry["edge"] is None or edge < entry["edge"]:
                entry["edge"], entry["trace"] = edge, row["trace"]
        if row["task_name"] == "slots_never" and row["status"] == "PASS":
            entry["proved"] = True
    if not facts:
        sys.exit("slot facts: the status lists no slot fact")
    print(f"{'fact':40} result")
    for name in sorted(facts, key=lambda fact: (int((re.findall(r"slot\[(\d+)\]", fact) or ["99"])[0]), fact)):
        entry = facts[name]
        if entry["edge"] is not None:
            result = f"happens, at clock edge {entry['edge']}, trace {entry['trace']}"
        elif entry["proved"]:
            result = "never (proved)"
        else:
            result = "open, neither found nor proved"
        print(f"{name:40} {result}")


def slots(args, rtl, credits):
    code, seconds = run_job(args.out, "queue_proof", SLOT_STEPS, rtl, credits, args)
    slot_report(args.out)
    print(f"slot facts with {credits} credits done in {seconds:.0f} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=pathlib.Path, default=pathlib.Path("rtl"),
                        help="folder of the design files, relative to the repository or absolute")
    parser.add_argument("--demand", type=int, required=True,
                        help="bound on the entries held plus the entries allocated in one cycle")
    parser.add_argument("--lane", type=int, required=True, help="bound on the lane update entries held")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each step")
    parser.add_argument("--slots", action="store_true", help="report the slot facts instead")
    args = parser.parse_args()
    rtl = args.rtl if args.rtl.is_absolute() else ROOT / args.rtl
    missing = [str(source) for source in sources(rtl) if not source.exists()]
    if missing:
        print(f"QUEUE PROOF FAIL: missing {' '.join(missing)}")
        sys.exit(1)
    credits, source = package_credits(rtl)
    args.out = args.out.resolve()
    if args.slots:
        slots(args, rtl, credits)
    else:
        prove(args, rtl, credits, source)


if __name__ == "__main__":
    main()
