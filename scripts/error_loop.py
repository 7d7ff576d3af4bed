#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys

LIMIT_CYCLES = 9
MACROS = 8
TIMEOUT_S = 1200


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--hops", type=int, default=4)
    parser.add_argument("--case", default="workload")
    parser.add_argument("--sim-arg", action="append", default=[])
    args = parser.parse_args()
    command = [args.sim, f"+hops={args.hops}", f"+case={args.case}"] + args.sim_arg
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"error_loop: FAIL the simulation did not run: {error}")
        return 1
    output = run.stdout + run.stderr
    for line in output.splitlines():
        if line.startswith("error_loop_tb:") or "%Error" in line or "Assertion" in line:
            print(line)
    macros = re.findall(r"error_loop_tb: (\S+) (\d+) loops, longest (\d+) cycles, (\d+) unclosed", output)
    if "error_loop_tb: done" not in output or len(macros) != MACROS:
        print(f"error_loop: FAIL the simulation ended with exit {run.returncode} and no complete result")
        return 1

    # Every band of every hop must have closed its loop.
    needed = 16 * args.hops
    faults = [f"the simulation exited with {run.returncode}"] if run.returncode != 0 else []
    for name, loops, longest, unclosed in macros:
        if int(loops) < needed:
            faults.append(f"{name} closed {loops} loops, {needed} expected")
        if int(unclosed) > 0:
            faults.append(f"{name} has {unclosed} loops without their write")
    largest = max(int(longest) for _, _, longest, _ in macros)
    print(f"figure error_loop_cycles {largest}")
    if largest > LIMIT_CYCLES:
        faults.append(f"largest error loop {largest} cycles, limit {LIMIT_CYCLES}")
    if faults:
        print(f"error_loop: FAIL {'; '.join(faults)}")
        return 1
    print(f"error_loop: PASS largest error loop {largest} cycles over the eight tap macros, limit {LIMIT_CYCLES}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
