#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time

# Runs one part of a release run and appends its wall time, the peak of the summed resident memory of its
# process tree and its exit status to a table. The command's own exit status is returned.
SAMPLE_SECONDS = 2.0


def children_of():
    parents = {}
    for entry in os.listdir('/proc'):
        if not entry.isdigit():
            continue
        try:
            fields = open(f'/proc/{entry}/stat').read().rsplit(')', 1)[1].split()
            parents.setdefault(int(fields[1]), []).append(int(entry))
        except (OSError, IndexError, ValueError):
            continue
    return parents


def resident_kb(pid):
    try:
        for line in open(f'/proc/{pid}/status'):
            if line.startswith('VmRSS:'):
                return int(line.split()[1])
    except OSError:
        pass
    return 0


def tree_kb(root):
    parents = children_of()
    total, stack = 0, [root]
    while stack:
        pid = stack.pop()
        total += resident_kb(pid)
        stack.extend(parents.get(pid, []))
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--table', required=True)
    parser.add_argument('--part', required=True)
    parser.add_argument('command', nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ['--'] else args.command
    if not command:
        sys.exit('measure: no command given')
    start = time.time()
    process = subprocess.Popen(command)
    peak = 0
    while process.poll() is None:
        peak = max(peak, tree_kb(process.pid))
        time.sleep(SAMPLE_SECONDS)
    seconds = time.time() - start
    new = not os.path.exists(args.table)
    with open(args.table, 'a') as table:
        if new:
            table.write('part\tseconds\tpeak_gb\texit\tstarted\n')
        table.write(f'{args.part}\t{seconds:.0f}\t{peak / 1048576:.1f}\t{process.returncode}\t'
                    f'{time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(start))}\n')
    print(f'measure: {args.part} {seconds:.0f} s, peak {peak / 1048576:.1f} GB, exit {process.returncode}')
    return process.returncode


if __name__ == '__main__':
    sys.exit(main())
