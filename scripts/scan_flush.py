#!/usr/bin/env python3
import argparse
import math
import re
import subprocess
import sys

TIMEOUT_S = 1200
# Spare flops stand outside the chains until a metal-only change stitches one in.
SPARE_FLOP = re.compile(r"spare_\d+_\d+_flop_\d+$")


def chain_latency(elements):
    """Cycles from a bit driven a quarter period after a rising edge to its sample a quarter period
    before a later one, through rising-edge flops, falling-edge flops and lockup latches that are open
    while their clock is low. Time counts in half periods: rising edge k at 2k, falling edge k at 2k + 1."""
    time = 0.5
    for kind in elements:
        if kind == "rise":
            time = 2 * math.floor(time / 2) + 2 + 0.25
        elif kind == "fall":
            time = 2 * math.floor((time - 1) / 2) + 3 + 0.25
        elif time % 2 < 1:
            time = time - time % 2 + 1 + 0.25
    return math.ceil((time - 1.5) / 2)


def read_chains(path):
    chains = {0: [], 1: []}
    names = set()
    lengths = {}
    flops = {0: 0, 1: 0}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise RuntimeError(f"cannot read the chain report: {error}")
    for line in lines:
        if not line.strip():
            continue
        line = line.replace("\\", "")
        lockup = re.fullmatch(r"chain (\d) lockup (\S+) from (\S+) to (\S+)", line)
        flop = re.fullmatch(r"chain (\d) (\d+) (\S+) (\S+) (rise|fall)", line)
        length = re.fullmatch(r"chain (\d) length (\d+)", line)
        if lockup:
            chains[int(lockup.group(1))].append("latch")
        elif flop:
            index = int(flop.group(1))
            if int(flop.group(2)) != flops[index]:
                raise RuntimeError(f"chain {index} position {flop.group(2)} out of order")
            flops[index] += 1
            chains[index].append(flop.group(5))
            names.add(flop.group(3))
        elif length:
            lengths[int(length.group(1))] = int(length.group(2))
        else:
            raise RuntimeError(f"unparsed line in the chain report: {line}")
    for index in (0, 1):
        if lengths.get(index) != flops[index] or flops[index] == 0:
            raise RuntimeError(f"chain {index}: {flops[index]} flops listed, length line says {lengths.get(index)}")
    return chains, names


def netlist_scan_flops(path):
    """Names of the scan flops in a netlist, without the escapes of their identifiers."""
    try:
        text = open(path).read()
    except OSError as error:
        raise RuntimeError(f"cannot read the netlist: {error}")
    return {name.lstrip("\\") for name in re.findall(r"^\s*sg13g2_sdf\w*\s+(\S+)\s*\(", text, re.M)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()
    try:
        chains, names = read_chains(args.chains)
        scan_flops = netlist_scan_flops(args.netlist)
    except RuntimeError as error:
        print(f"scan_flush: FAIL {error}")
        return 1

    # The report must name every scan flop of the netlist but the spares, and nothing else, or its chain lengths
    # belong to another layout. A spare stitched in by a metal-only change counts as a chain flop.
    apart = {name for name in scan_flops if SPARE_FLOP.match(name)} - names
    missing = names - scan_flops
    unlisted = scan_flops - names - apart
    if missing or unlisted:
        example = sorted(missing or unlisted)[0]
        print(f"scan_flush: FAIL the chain report does not match the netlist: {len(missing)} listed flops missing, "
              f"{len(unlisted)} scan flops unlisted (such as {example})")
        return 1
    print(f"scan_flush: the chain report lists all {len(scan_flops) - len(apart)} scan flops of the netlist, "
          f"{len(apart)} spare flops apart")
    latency = {}
    for index, elements in chains.items():
        latency[index] = chain_latency(elements)
        counts = {kind: elements.count(kind) for kind in ("rise", "fall", "latch")}
        print(f"scan_flush: chain {index}: {counts['rise']} rising-edge flops, {counts['fall']} falling-edge, "
              f"{counts['latch']} lockup latches, {latency[index]} shift cycles")

    command = [args.sim, f"+latency0={latency[0]}", f"+latency1={latency[1]}", "+verilator+rand+reset+2",
               "+verilator+seed+7"]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"scan_flush: FAIL the simulation did not run: {error}")
        return 1
    output = run.stdout + run.stderr
    for line in output.splitlines():
        if line.startswith("scan_flush_tb:") or "%Error" in line:
            print(line)
    results = re.findall(r"chain (\d) latency \d+ cycles, (\d+) bits compared, (\d+) mismatches", output)
    low = re.search(r"scan_out not low in (\d+) of (\d+) cycles", output)
    if run.returncode != 0 or "scan_flush_tb: done" not in output or len(results) != 2 or not low:
        print(f"scan_flush: FAIL the simulation ended with exit {run.returncode} and no complete result")
        return 1
    faults = [f"chain {chain}: {bad} of {seen} bits wrong at scan_out" for chain, seen, bad in results
              if int(bad) > 0 or int(seen) < 256]
    if int(low.group(1)) > 0:
        faults.append(f"scan_out not low with test_mode low in {low.group(1)} cycles")
    if faults:
        print(f"scan_flush: FAIL {'; '.join(faults)}")
        return 1
    print(f"scan_flush: PASS both chains shift ({latency[0]} and {latency[1]} cycles), "
          "scan_out low with test_mode low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
