#!/usr/bin/env python3
"""Runs a flow stage again only when its inputs, command or tool have changed since its last good run."""

import argparse
import hashlib
import json
import os
import subprocess
import sys
import time


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def tool_version(program):
    result = subprocess.run([program, "--version"], capture_output=True, text=True)
    return result.stdout + result.stderr


def stage_digest(name, inputs, command, tool):
    digest = hashlib.sha256()
    digest.update(name.encode())
    digest.update("\0".join(command).encode())
    for path in sorted(set(inputs)):
        digest.update(path.encode())
        digest.update(file_digest(path).encode())
    if tool:
        digest.update(tool_version(tool).encode())
    return digest.hexdigest()


def main():
    arguments = sys.argv[1:]
    if "--" not in arguments:
        sys.exit("stage.py: the command follows --")
    split = arguments.index("--")
    parser = argparse.ArgumentParser(prog="stage.py")
    parser.add_argument("name")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--inputs", nargs="+", required=True)
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("--tool")
    options = parser.parse_args(arguments[:split])
    command = arguments[split + 1:]

    missing = [path for path in options.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"{options.name}: missing inputs: {' '.join(missing)}")

    os.makedirs(options.dir, exist_ok=True)
    stamp_path = os.path.join(options.dir, "stamp.json")
    digest = stage_digest(options.name, options.inputs, command, options.tool)
    if os.path.isfile(stamp_path):
        with open(stamp_path) as stream:
            stamp = json.load(stream)
        if stamp["digest"] == digest and all(os.path.exists(path) for path in options.outputs):
            print(f"{options.name}: inputs unchanged since the last run ({stamp['seconds']:.0f} s), kept")
            return
        os.remove(stamp_path)

    # stale outputs
    # A failed run must not leave the outputs of an earlier one for the next stage to take.
    for path in options.outputs:
        if os.path.isfile(path):
            os.remove(path)

    log_path = os.path.join(options.dir, f"{options.name}.log")
    print(f"{options.name}: running, log in {log_path}")
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
        status = process.wait()
    seconds = time.monotonic() - start
    if status:
        with open(log_path) as stream:
            tail = stream.readlines()[-20:]
        sys.stderr.write("".join(tail))
        sys.exit(f"{options.name}: failed with status {status} after {seconds:.0f} s, log in {log_path}")
    missing = [path for path in options.outputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"{options.name}: finished without {' '.join(missing)}")

    with open(stamp_path, "w") as stream:
        json.dump({"digest": digest, "seconds": round(seconds, 1)}, stream)
    print(f"{options.name}: done in {seconds:.0f} s")


if __name__ == "__main__":
    main()
