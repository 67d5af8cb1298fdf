"""Run one simulation check, keep its log, and print its summary line or why it failed."""

import argparse
import pathlib
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True, type=pathlib.Path)
    parser.add_argument("--pass", dest="passed", required=True, help="start of the summary line of a passing run")
    parser.add_argument("--expect-fail", metavar="TEXT", help="the run must fail and print a line holding TEXT")
    parser.add_argument("--quiet", action="store_true", help="print nothing for a passing run")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit(f"{args.name}: no command given")

    args.log.parent.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    with args.log.open("w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
            status = result.returncode
        except OSError as error:
            log.write(f"{error}\n")
            status = 127
    seconds = time.monotonic() - start
    lines = args.log.read_text(errors="replace").splitlines()

    summary = [line for line in lines if line.startswith(args.passed)]

    # bad-input case
    # It fails as an ordinary run fails, by its exit status or by a missing summary line, since a bench
    # exits 0 and gives its verdict in that line.
    if args.expect_fail:
        caught = [line for line in lines if args.expect_fail in line]
        if (status != 0 or len(summary) != 1) and caught:
            print(f"{args.name}: failed as it should, {caught[0].strip()}")
            return
        print("\n".join(lines[-20:]))
        sys.exit(f"{args.name}: the bad input was not caught (exit {status}), see {args.log}")

    # ordinary run
    if status != 0 or len(summary) != 1:
        print("\n".join(lines[-20:]))
        reason = f"exit {status}" if status != 0 else "no summary line"
        sys.exit(f"{args.name}: FAIL ({reason}), see {args.log}")
    if not args.quiet:
        print(f"{args.name}: {summary[0].strip()} ({seconds:.1f} s)")


if __name__ == "__main__":
    main()
