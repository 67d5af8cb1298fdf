"""Prove the greatest demand on every bank queue with SymbiYosys, in proof steps run side by side.

The RTL comes from a folder of design files, release 1.2's or a patched copy, and the walker's
credits per bank from its package. With --slots, the script instead reports for each slot whether
it can hold an entry and which port or read can fill it, from a search for traces and a proof of
the facts that it does not find.
"""

import argparse
import csv
import io
import os
import pathlib
import re
import signal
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
# since a dropped update breaks each of the others. Two steps prove them, each its own part under
# all of them in the cycle before (the group BEFORE), which is far quicker than one step for all.
LEMMAS = ["AGE", "ISSUE", "WALKER", "PAIR"]
READS = ["READ", "SPACING", "FLAG"]
JOINT = ["CREDIT", "CHAIN", "DEMAND"]

# Each step proves its groups, assuming only groups that other steps prove, on the harness with the
# AHB-Lite core making the reads (core) or with a free read request (free). A free request can do
# all that the core does, so a group proved without the core holds with it. The queue bound is
# proved without the core, under the read spacing that the core step proves, and the peaks are
# searched for with the core, so that the bounds are reached by real reads. A solver step is one
# clock phase. The credit and demand steps look back five cycles. The peak search runs sixteen
# cycles, past the fourteen that the deepest peak of the credit counts tried takes. Every step runs
# on every bank, with that bank's queue, its credit counter in the walker, its lane stage and its
# request line of the core.
STEPS = [
    ("walker", "free", "prove", 2, ["WALKER"], [], "smtbmc yices"),
    ("age", "free", "prove", 2, ["AGE"], [], "smtbmc yices"),
    ("issue", "free", "prove", 2, ["ISSUE"], ["AGE"], "smtbmc yices"),
    ("pair", "free", "prove", 2, ["PAIR"], ["WALKER"], "smtbmc yices"),
    ("read", "core", "prove", 4, READS, ["ISSUE"], "smtbmc yices"),
    ("credit", "free", "prove", 10, ["CREDIT", "CHAIN"], LEMMAS + ["SPACING", "BEFORE"], "smtbmc yices"),
    ("demand", "free", "prove", 10, ["DEMAND"], LEMMAS + ["SPACING", "BEFORE"], "smtbmc yices"),
    ("fill", "free", "prove", 2, ["FILL"], LEMMAS + ["SPACING"] + JOINT, "smtbmc yices"),
    ("peak", "core", "cover", 32, ["PEAK"], LEMMAS + READS + JOINT + ["FILL"], "smtbmc yices"),
]

# A search for a breach with the core, run only when the credit or the demand step does not prove,
# for its trace. A search that finds none proves nothing. The bit-level search finds the ECO's
# breach at edge 13 in about a minute, where the SMT search took up to 450 s.
REACH = ("reach", "core", "bmc", 32, JOINT + ["FILL"], LEMMAS + READS, "abc bmc3")

# start order of the runs
SLOW_FIRST = ["demand", "credit", "reach", "peak", "issue", "flag_free", "slots_reach", "slots_never"]

# Bad input for the flag group: a request that reaches the bank beside the core's. The search must
# find a trace in which the flags of the design and of mutant 27 part.
FREE_REQUEST = ("flag_free", "free_request", "bmc", 24, ["FLAG"], ["READ", "SPACING", "ISSUE"], "smtbmc yices")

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


def package_banks(rtl):
    banks = re.search(r"localparam\s+int\s+BANKS\s*=\s*(\d+)\s*;", (rtl / "mra_pkg.sv").read_text())
    if not banks:
        sys.exit(f"QUEUE PROOF FAIL: no BANKS in {rtl / 'mra_pkg.sv'}")
    return int(banks.group(1))


def sources(rtl):
    return [rtl / name for name in DESIGN] + [ROOT / name for name in HARNESS]


def task_name(step, bank):
    return f"{step[0]}_bank{bank}"


def write_job(path, tasks, rtl, credits, args):
    """One job file with a task for each step and bank, so that every run reads the same file."""
    names = [task_name(step, bank) for step, bank in tasks]
    lines = ["[tasks]"] + names + ["", "[options]"]
    for name, (step, bank) in zip(names, tasks):
        lines.append(f"{name}: mode {step[2]}")
        if step[3]:
            lines.append(f"{name}: depth {step[3]}")
    lines += ["multiclock on", f"timeout {args.timeout}", "", "[engines]"]
    lines += [f"{name}: {step[6]}" for name, (step, bank) in zip(names, tasks)]
    # The models go in first, so that the SystemVerilog reader finds the counter macro.
    lines += ["", "[script]", "read_verilog -formal " + " ".join(pathlib.Path(model).name for model in MODELS)]
    for name, (step, bank) in zip(names, tasks):
        step_name, harness, mode, depth, proved, assumed, engine = step
        defines = ([f"-D PROVE_{group}" for group in proved] + [f"-D ASSUME_{group}" for group in assumed]
                   + (["-D READS_FROM_CORE"] if harness in ("core", "free_request") else [])
                   + (["-D FREE_BANK_REQUEST"] if harness == "free_request" else []))
        # PROOF_BANK lets the harness stop its elaboration if -G did not set BANK
        defines.append(f"-D PROOF_BANK={bank}")
        parameters = f"-G BANK={bank} -G CREDITS={credits} -G DEMAND_BOUND={args.demand} -G LANE_BOUND={args.lane}"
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


def solver_processes(root_pid):
    """Solver processes below the script, counted from /proc."""
    parents = {}
    names = {}
    for entry in os.scandir("/proc"):
        if not entry.name.isdigit():
            continue
        try:
            stat = pathlib.Path(entry.path, "stat").read_text()
        except OSError:
            continue
        name = stat[stat.index("(") + 1:stat.rindex(")")]
        parents[int(entry.name)] = int(stat[stat.rindex(")") + 2:].split()[1])
        names[int(entry.name)] = name
    count = 0
    for pid, name in names.items():
        if not (name.startswith("yices") or name == "yosys-abc"):
            continue
        parent = parents.get(pid)
        while parent and parent != root_pid:
            parent = parents.get(parent)
        count += parent == root_pid
    return count


# Make's jobserver settings are kept from sby, so that its own -j governs its solvers.
SOLVER_ENV = {name: value for name, value in os.environ.items() if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}

# target for the worst time of a step
STEP_TARGET = 200


def run_tasks(out, job_name, tasks, rtl, credits, args):
    """Run the tasks within args.jobs solver processes at any time, and return each task's seconds.

    Each task is a run of its own, started only when its solvers fit, because a run's time-out counts
    from its start. A prove step runs its base case and its induction side by side, so it takes two
    processes and every other step one. Tasks start in the order of SLOW_FIRST, and a task that does
    not fit yet holds back the ones behind it, so that the slow steps are never starved.
    """
    out.mkdir(parents=True, exist_ok=True)
    job = out / f"{job_name}.sby"
    write_job(job, tasks, rtl, credits, args)
    waiting = sorted(tasks, key=lambda task: SLOW_FIRST.index(task[0][0]) if task[0][0] in SLOW_FIRST
                     else len(SLOW_FIRST))
    running = {}
    seconds = {}
    peak_solvers = 0
    free = args.jobs
    try:
        while waiting or running:
            while waiting:
                cost = min(args.jobs, 2 if waiting[0][0][2] == "prove" else 1)
                if cost > free:
                    break
                name = task_name(*waiting.pop(0))
                free -= cost
                log = open(out / f"{job_name}_{name}.out", "w")
                # A folder of its own keeps each run's status database apart from the others.
                process = subprocess.Popen(["sby", "-f", "-d", f"{job_name}_{name}", "-j", str(cost), job.name, name],
                                           cwd=out, stdout=log, stderr=subprocess.STDOUT, env=SOLVER_ENV)
                running[name] = (process, cost, time.monotonic(), log)
            time.sleep(1)
            peak_solvers = max(peak_solvers, solver_processes(os.getpid()))
            for name, (process, cost, start, log) in list(running.items()):
                if process.poll() is not None:
                    seconds[name] = time.monotonic() - start
                    log.close()
                    free += cost
                    del running[name]
    finally:
        for process, cost, start, log in running.values():
            process.terminate()
    return seconds, peak_solvers


def clock_edge(step):
    # one solver step a clock phase, and the state after edge e is seen at steps 2e - 1 and 2e
    return (int(step) + 1) // 2


def step_result(folder):
    """Status of one step, its failed assertions and covers, each with its clock edge, and its trace."""
    status_file = folder / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "MISSING"
    found = {}
    # A port of the harness that the clock wrapper connects at another width is tied off in part.
    model_log = folder / "model" / "design.log"
    if model_log.exists() and "Resizing cell port" in model_log.read_text(errors="replace"):
        status = "PORT WIDTH"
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


def step_times(seconds, peak_solvers, args):
    """Each step's worst time over its banks against the target, and failures for the solver peak."""
    worst = {}
    for name, value in seconds.items():
        step, bank = name.rsplit("_bank", 1)
        if value >= worst.get(step, (-1, ""))[0]:
            worst[step] = (value, bank)
    for step, (value, bank) in sorted(worst.items(), key=lambda item: -item[1][0]):
        verdict = f"OVER THE {STEP_TARGET} S TARGET" if value > STEP_TARGET else "within target"
        print(f"step time {step}: worst {value:.0f} s (bank {bank}) of {STEP_TARGET} s, {verdict}")
    print(f"at most {peak_solvers} solver processes in flight with {args.jobs} jobs")
    if peak_solvers > args.jobs:
        return [f"{peak_solvers} solver processes in flight, more than {args.jobs} jobs"]
    return []


def report_steps(out, job_name, tasks, seconds):
    results = {}
    for step, bank in tasks:
        name = task_name(step, bank)
        status, found = step_result(out / f"{job_name}_{name}")
        print(f"step {step[0]} bank {bank} ({step[2]} {step[3]}, {step[1].replace('_', ' ')} reads): {status} "
              f"in {seconds.get(name, 0):.0f} s" + (f", {describe(found)}" if found else ""))
        results[step[0], bank] = (status, found)
    return results


def prove(args, rtl, credits, source):
    start = time.monotonic()
    tasks = [(step, bank) for bank in args.banks for step in STEPS if step[0] in args.steps]
    seconds, peak_solvers = run_tasks(args.out, "queue_proof", tasks, rtl, credits, args)
    results = report_steps(args.out, "queue_proof", tasks, seconds)
    failures = [f"{name} bank {bank} {status}" + (f" ({describe(found)})" if found else "")
                for (name, bank), (status, found) in results.items() if status != "PASS"]
    for bank in args.banks if "peak" in args.steps else []:
        status, peaks = results["peak", bank]
        for cover in ("demand_reached", "lane_reached"):
            if status == "PASS" and not peaks.get(cover, "").startswith("at clock edge"):
                failures.append(f"peak bank {bank} {cover} not found")
    breached = [(REACH, bank) for bank in args.banks
                if any(results.get((step, bank), ("PASS",))[0] != "PASS" for step in ("credit", "demand"))]
    if breached:
        reach_seconds, reach_solvers = run_tasks(args.out, "queue_reach", breached, rtl, credits, args)
        peak_solvers = max(peak_solvers, reach_solvers)
        seconds.update(reach_seconds)
        traces = []
        for (name, bank), (status, found) in report_steps(args.out, "queue_reach", breached, reach_seconds).items():
            failures.append(f"reach bank {bank} {status}" + (f" ({describe(found)})" if found else ""))
            if status == "FAIL" and "trace" in found:
                traces.append(f"bank {bank} {describe(found)}")
        # A bad case must show its breach on every bank that did not prove, not only fail.
        if len(traces) == len(breached):
            print(f"QUEUE PROOF BREACH: {'; '.join(traces)}")
    failures += step_times(seconds, peak_solvers, args)
    elapsed = time.monotonic() - start
    banks = ", ".join(str(bank) for bank in args.banks)
    if failures:
        print(f"QUEUE PROOF FAIL: {'; '.join(failures)}, with {credits} credits ({source}), "
              f"demand bound {args.demand} and {args.lane} lane entries, banks {banks} ({elapsed:.0f} s)")
        sys.exit(1)
    reached = "peaks not searched"
    if "peak" in args.steps:
        edges = {}
        for bank in args.banks:
            peaks = results["peak", bank][1]
            edges.setdefault(f"demand {peaks['demand_reached']}, lane entries {peaks['lane_reached']}", []).append(bank)
        reached = "; ".join(f"{text} on banks {', '.join(str(bank) for bank in banks)}" for text, banks in edges.items())
    if len(args.steps) < len(STEPS):
        print(f"QUEUE PROOF PASS: steps {', '.join(args.steps)} only, on banks {banks}, with {credits} credits, "
              f"demand bound {args.demand} and {args.lane} lane entries ({reached}), which alone bound nothing, "
              f"{len(tasks)} runs in {elapsed:.0f} s")
        return
    print(f"QUEUE PROOF PASS: with {credits} credits, the queue demand of banks {banks} is at most {args.demand} "
          f"with at most {args.lane} lane entries held, both reached ({reached}), {len(tasks)} runs "
          f"in {elapsed:.0f} s")


def free_request(args, rtl, credits):
    """The flag group on a bank whose request is also free, which must fail with a trace."""
    tasks = [(FREE_REQUEST, bank) for bank in args.banks]
    seconds, peak_solvers = run_tasks(args.out, "queue_flag", tasks, rtl, credits, args)
    results = report_steps(args.out, "queue_flag", tasks, seconds)
    parted = [f"bank {bank} short_agrees {found['short_agrees']}, trace {found['trace']}"
              for (name, bank), (status, found) in results.items()
              if status == "FAIL" and "trace" in found and found.get("short_agrees", "").startswith("at clock edge")]
    failures = step_times(seconds, peak_solvers, args)
    if len(parted) == len(tasks) and not failures:
        # the line that the bad case expects, so that no other failure satisfies it
        print(f"QUEUE PROOF FLAG PARTS: {'; '.join(parted)}")
        print("QUEUE PROOF FAIL: flag group with a free bank request")
        sys.exit(1)
    kept = [bank for (name, bank), (status, found) in results.items() if status == "PASS"]
    failures += [f"bank {bank} {status}" + (f" ({describe(found)})" if found else "")
                 for (name, bank), (status, found) in results.items()
                 if status != "PASS" and not (status == "FAIL" and "short_agrees" in found)]
    if failures:
        print(f"QUEUE PROOF FAIL: flag group with a free bank request: {'; '.join(failures)}")
        sys.exit(1)
    print(f"QUEUE PROOF PASS: flag group with a free bank request kept on banks {', '.join(map(str, kept))}")


def slot_report(out, bank):
    rows = []
    for step in SLOT_STEPS:
        report = subprocess.run(["sby", "--status", "--statusfmt", "csv", f"queue_proof_{task_name(step, bank)}"],
                                cwd=out, capture_output=True, text=True)
        table = report.stdout[report.stdout.find("time,task_name"):]
        if report.returncode != 0 or not table:
            sys.exit(f"slot facts: no status table for {step[0]}: {report.stderr.strip()}")
        rows += list(csv.DictReader(io.StringIO(table)))
    facts = {}
    for row in rows:
        name = re.sub(r"^.*?u_proof\.", "", row["name"]).replace("\\", "")
        if "never" not in name:
            continue
        entry = facts.setdefault(name, {"edge": None, "trace": "", "proved": False})
        if row["task_name"].startswith("slots_reach") and row["status"] == "FAIL" and row["depth"]:
            step = int(row["depth"])
            # a fill shows in the low phase before its edge, an entry after it
            edge = step // 2 + 1 if "fill" in name or "beside" in name else clock_edge(step)
            if entry["edge"] is None or edge < entry["edge"]:
                entry["edge"], entry["trace"] = edge, row["trace"]
        if row["task_name"].startswith("slots_never") and row["status"] == "PASS":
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
    bank = args.banks[0]
    seconds, peak_solvers = run_tasks(args.out, "queue_proof", [(step, bank) for step in SLOT_STEPS],
                                      rtl, credits, args)
    slot_report(args.out, bank)
    print(f"slot facts of bank {bank} with {credits} credits done in {max(seconds.values()):.0f} s")


def main():
    # a terminated script stops its runs too
    signal.signal(signal.SIGTERM, lambda number, frame: sys.exit(f"QUEUE PROOF FAIL: terminated"))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", type=pathlib.Path, default=pathlib.Path("rtl"),
                        help="folder of the design files, relative to the repository or absolute")
    parser.add_argument("--demand", type=int, required=True,
                        help="bound on the entries held plus the entries allocated in one cycle")
    parser.add_argument("--lane", type=int, required=True, help="bound on the lane update entries held")
    parser.add_argument("--banks", default="all", help="banks to prove, as a list like 0,3 or 'all'")
    parser.add_argument("--steps", default="all", help="steps to run, as a list like read,demand or 'all'")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--jobs", type=int, default=4, help="solver processes at any time")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each step")
    parser.add_argument("--slots", action="store_true", help="report the slot facts of the first bank instead")
    parser.add_argument("--free-request", action="store_true",
                        help="run the bad case of the flag group instead, which must fail")
    args = parser.parse_args()
    rtl = args.rtl if args.rtl.is_absolute() else ROOT / args.rtl
    missing = [str(source) for source in sources(rtl) if not source.exists()]
    if missing:
        print(f"QUEUE PROOF FAIL: missing {' '.join(missing)}")
        sys.exit(1)
    credits, source = package_credits(rtl)
    banks = package_banks(rtl)
    args.banks = list(range(banks)) if args.banks == "all" else [int(bank) for bank in args.banks.split(",")]
    if not args.banks or any(bank not in range(banks) for bank in args.banks):
        sys.exit(f"QUEUE PROOF FAIL: banks must be within 0 to {banks - 1}")
    names = [step[0] for step in STEPS]
    args.steps = names if args.steps == "all" else args.steps.split(",")
    if not args.steps or any(step not in names for step in args.steps):
        sys.exit(f"QUEUE PROOF FAIL: steps must be among {', '.join(names)}")
    if args.jobs < 1:
        sys.exit("QUEUE PROOF FAIL: at least one job")
    args.out = args.out.resolve()
    if args.slots:
        slots(args, rtl, credits)
    elif args.free_request:
        free_request(args, rtl, credits)
    else:
        prove(args, rtl, credits, source)


if __name__ == "__main__":
    main()
