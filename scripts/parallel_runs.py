#!/usr/bin/env python3
# ----------------------------------------------------------------------
# parallel_runs.py    Independent check runs side by side
# ----------------------------------------------------------------------

import argparse
import os
import subprocess
import sys
import time


def read_runs(path):
    """Lines of 'name command'; blank lines and # comments are skipped."""
    runs = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            name, _, command = line.partition(" ")
            if not command.strip() or not name.replace("_", "").replace("-", "").isalnum():
                raise SystemExit(f"parallel_runs: {path}:{number}: not 'name command': {line}")
            runs.append((name, command.strip()))
    names = [name for name, _ in runs]
    if len(set(names)) != len(names):
        raise SystemExit(f"parallel_runs: {path}: a run name is given twice")
    if not runs:
        raise SystemExit(f"parallel_runs: {path}: no runs")
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", help="file of runs, one 'name command' a line")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--timeout", type=float, default=3600, help="seconds for each run")
    args = parser.parse_args()

    runs = read_runs(args.runs)
    os.makedirs(args.logs, exist_ok=True)
    waiting = list(runs)
    running = {}
    results = {}
    while waiting or running:
        while waiting and len(running) < args.jobs:
            name, command = waiting.pop(0)
            log = open(os.path.join(args.logs, f"{name}.log"), "w")
            process = subprocess.Popen(["bash", "-o", "pipefail", "-c", command], stdout=log,
                                       stderr=subprocess.STDOUT, start_new_session=True)
            running[name] = (process, log, time.time())
            print(f"parallel: {name} started", flush=True)
        time.sleep(1)
        for name, (process, log, start) in list(running.items()):
            status = process.poll()
            elapsed = time.time() - start
            if status is None and elapsed > args.timeout:
                os.killpg(process.pid, 9)
                process.wait()
                status = "timeout"
            if status is None:
                continue
            log.close()
            results[name] = (status, elapsed)
            del running[name]
            print(f"parallel: {name} ended with {status} after {elapsed:.0f} s", flush=True)

    failed = [name for name, _ in runs if results[name][0] != 0]
    for name in failed:
        print(f"parallel: last lines of {name}")
        with open(os.path.join(args.logs, f"{name}.log")) as handle:
            for line in handle.readlines()[-20:]:
                print(f"  {line.rstrip()}")
    print(f"parallel: {len(runs) - len(failed)} of {len(runs)} runs passed"
          + (f"; failed: {' '.join(failed)}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
