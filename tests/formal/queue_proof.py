"""Prove the greatest occupancy of a bank queue with SymbiYosys, in proof steps run side by side.

With --slots, the script instead reports for each slot whether it can hold an entry and which
port or read can fill it, from a search for traces and a proof of the facts that it does not find.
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
SOURCES = [
    "rtl/mra_pkg.sv",
    "rtl/mra_clock_gate.sv",
    "tests/formal/mra_icg_model.sv",
    "rtl/mra_walker_issue.sv",
    "rtl/mra_lanes.sv",
    "rtl/mra_bank_queue.sv",
    "tests/formal/mra_queue_proof.sv",
]
CLOCK = "tests/formal/mra_queue_proof_clock.v"
TOP = "mra_queue_proof_clock"
LEMMAS = ["AGE", "ISSUE", "WALKER", "CREDIT", "CHAIN"]

# Each step proves its group, assuming only groups that earlier steps prove. A solver step is one
# clock phase. The bound looks back five cycles, and the search for a breach runs twelve cycles, past
# the eleven that the smallest breach of either bound takes.
STEPS = [
    ("walker", "prove", 2, "WALKER", [], "smtbmc yices"),
    ("age", "prove", 2, "AGE", [], "smtbmc yices"),
    ("issue", "prove", 2, "ISSUE", ["AGE"], "smtbmc yices"),
    ("credit", "prove", 2, "CREDIT", ["AGE", "ISSUE", "WALKER"], "smtbmc yices"),
    ("chain", "prove", 2, "CHAIN", ["AGE", "ISSUE", "WALKER", "CREDIT"], "smtbmc yices"),
    ("bound", "prove", 10, "BOUND", LEMMAS, "smtbmc yices"),
    ("reach", "bmc", 24, "BOUND", LEMMAS, "smtbmc yices"),
]

# The slot facts rest on the steps above, bound included, and each one either gets a trace from the
# search or a proof that it never happens. The search runs sixteen cycles.
SLOT_STEPS = [
    ("slots_reach", "bmc", 32, "SLOT", LEMMAS + ["BOUND"], "smtbmc --keep-going yices"),
    ("slots_never", "prove", 0, "SLOT", LEMMAS + ["BOUND"], "abc --keep-going pdr"),
]


def write_job(path, steps, total, lane, timeout):
    lines = ["[tasks]"] + [step[0] for step in steps] + ["", "[options]"]
    for name, mode, depth, proved, assumed, engine in steps:
        lines.append(f"{name}: mode {mode}")
        if depth:
            lines.append(f"{name}: depth {depth}")
    lines += ["multiclock on", f"timeout {timeout}", "", "[engines]"]
    lines += [f"{name}: {engine}" for name, mode, depth, proved, assumed, engine in steps]
    lines += ["", "[script]"]
    for name, mode, depth, proved, assumed, engine in steps:
        defines = " ".join([f"-D PROVE_{proved}"] + [f"-D ASSUME_{group}" for group in assumed])
        lines.append(f"{name}: read_slang {defines} -G TOTAL_BOUND={total} -G LANE_BOUND={lane} "
                     + " ".join(pathlib.Path(source).name for source in SOURCES) + " --top mra_queue_proof")
    # The queue's own assertions are left to simulation, since its merge rule needs invariants that
    # these steps do not carry.
    lines += [
        f"read_verilog -formal {pathlib.Path(CLOCK).name}",
        f"hierarchy -top {TOP}",
        "chformal -remove t:$check a:src=*mra_bank_queue.sv* %i",
        f"prep -top {TOP}",
        "",
        "[files]",
    ]
    lines += [str(ROOT / source) for source in SOURCES + [CLOCK]]
    path.write_text("\n".join(lines) + "\n")


def run_job(out, steps, args):
    out.mkdir(parents=True, exist_ok=True)
    job = out / "queue_proof.sby"
    write_job(job, steps, args.total, args.lane, args.timeout)
    start = time.monotonic()
    result = subprocess.run(["sby", "-f", "-j", str(args.jobs), job.name], cwd=out)
    return result.returncode, time.monotonic() - start


def step_result(folder):
    """Status of one step and the first failed assertion, with its clock edge where known."""
    status_file = folder / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "MISSING"
    failed = ""
    log = folder / "logfile.txt"
    if log.exists():
        for line in log.read_text(errors="replace").splitlines():
            match = re.search(r"failed assertion \S*?(\w+) at .*step (\d+)", line)
            if match:
                failed = f"{match.group(1)} at clock edge {(int(match.group(2)) + 1) // 2}"
                break
            match = re.search(r"failed assertion \S*?(\w+) at", line)
            if match and not failed:
                failed = match.group(1)
    return status, failed


def prove(args):
    code, seconds = run_job(args.out, STEPS, args)
    failures = []
    for name, mode, depth, proved, assumed, engine in STEPS:
        status, failed = step_result(args.out / f"queue_proof_{name}")
        print(f"step {name} ({mode}, depth {depth}): {status}" + (f", {failed}" if failed else ""))
        if status != "PASS":
            failures.append(f"{name} {status}" + (f" ({failed})" if failed else ""))
    if code != 0 and not failures:
        failures.append(f"sby exit {code}")
    if failures:
        print(f"QUEUE PROOF FAIL: {'; '.join(failures)}, with bounds {args.total} in all and {args.lane} lane entries")
        sys.exit(1)
    print(f"QUEUE PROOF PASS: bank 0 queue holds at most {args.total} entries, at most {args.lane} of them "
          f"lane updates ({len(STEPS)} steps in {seconds:.0f} s)")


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
            edge = step // 2 + 1 if "fill" in name or "beside" in name else (step + 1) // 2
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


def slots(args):
    code, seconds = run_job(args.out, SLOT_STEPS, args)
    slot_report(args.out)
    print(f"slot facts done in {seconds:.0f} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--total", type=int, required=True, help="bound on all entries of the queue")
    parser.add_argument("--lane", type=int, required=True, help="bound on the lane update entries")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each step")
    parser.add_argument("--slots", action="store_true", help="report the slot facts instead")
    args = parser.parse_args()
    if args.slots:
        slots(args)
    else:
        prove(args)


if __name__ == "__main__":
    main()
