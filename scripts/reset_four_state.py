#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys

TIMEOUT_S = 3000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="command line of the simulation")
    parser.add_argument("--log", required=True)
    args = parser.parse_args()
    try:
        run = subprocess.run(args.run, shell=True, timeout=TIMEOUT_S)
        output = open(args.log).read()
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"reset_four_state: FAIL the simulation did not run: {error}")
        return 1
    for line in output.splitlines():
        if line.startswith("reset_four_state_tb:"):
            print(line)
    result = re.search(r"reset_four_state_tb: (\d+) samples after the release, (\d+) with an unknown", output)
    if run.returncode != 0 or "reset_four_state_tb: done" not in output or not result:
        print("\n".join(output.splitlines()[-15:]))
        print(f"reset_four_state: FAIL the simulation ended with exit {run.returncode} and no complete result")
        return 1
    samples, unknown = int(result.group(1)), int(result.group(2))
    busy = re.search(r"busy high in (\d+) samples", output)
    faults = []
    if samples < 1000 or unknown > 0:
        faults.append(f"{unknown} of {samples} samples after the reset release have an unknown control output")
    # The zero sweep after the reset raises busy, which shows that the design ran.
    if not busy or int(busy.group(1)) == 0:
        faults.append("busy never rose after the reset, so the memory zero sweep did not run")
    if faults:
        print(f"reset_four_state: FAIL {'; '.join(faults)}")
        return 1
    print(f"reset_four_state: PASS no control output unknown in {samples} samples after a 1 us reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
