#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time

# Runs one part of a release run and appends its wall time, the peak of the summed resident memory of its
# process tree and its exit status to a table. The command's own exit status is returned.
# With --subparts TABLE it also writes, for every process of the tree that runs a script named by '-r NAME'
# (each deck of the DRC runs), or any other of over 200 MB (by its program's name), the first and last
# sighting and the peak, with the machine's
# largest use (MemTotal less MemAvailable) while the part ran. The subpart table is rewritten at every
# sample, so that it holds the figures so far while the part runs.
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


def tree_pids(root):
    parents = children_of()
    pids, stack = [], [root]
    while stack:
        pid = stack.pop()
        pids.append(pid)
        stack.extend(parents.get(pid, []))
    return pids


def script_of(pid, kb):
    # The script of '-r NAME', or for another process of over 200 MB its program's name.
    try:
        args = open(f'/proc/{pid}/cmdline', 'rb').read().decode(errors='replace').split('\0')
    except OSError:
        return None
    for flag, value in zip(args, args[1:]):
        if flag == '-r':
            return os.path.basename(value)
    return os.path.basename(args[0]) if kb > 204800 and args[0] else None


def machine_used_kb():
    fields = {}
    for line in open('/proc/meminfo'):
        name, value = line.split(':', 1)
        fields[name] = int(value.split()[0])
    return fields['MemTotal'] - fields['MemAvailable']


def stamp(seconds):
    return time.strftime('%Y-%m-%d %H:%M:%S', time.gmtime(seconds))


def write_subparts(path, subparts, machine_peak, machine_at):
    with open(path + '.tmp', 'w') as table:
        table.write('subpart\tstarted\tlast_seen\tminutes\tpeak_gb\n')
        for name, (first, last, peak) in sorted(subparts.items(), key=lambda item: item[1][0]):
            table.write(f'{name}\t{stamp(first)}\t{stamp(last)}\t{(last - first) / 60:.1f}\t'
                        f'{peak / 1048576:.2f}\n')
        table.write(f'machine_largest_use\t{stamp(machine_at)}\t{stamp(machine_at)}\t-\t'
                    f'{machine_peak / 1048576:.2f}\n')
    os.replace(path + '.tmp', path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--table', required=True)
    parser.add_argument('--part', required=True)
    parser.add_argument('--subparts')
    parser.add_argument('command', nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ['--'] else args.command
    if not command:
        sys.exit('measure: no command given')
    start = time.time()
    process = subprocess.Popen(command)
    peak, subparts, machine_peak, machine_at = 0, {}, 0, start
    while process.poll() is None:
        now, total, by_script = time.time(), 0, {}
        for pid in tree_pids(process.pid):
            kb = resident_kb(pid)
            total += kb
            name = script_of(pid, kb) if args.subparts else None
            if name:
                by_script[name] = by_script.get(name, 0) + kb
        peak = max(peak, total)
        if args.subparts:
            for name, kb in by_script.items():
                first, _, top = subparts.get(name, (now, now, 0))
                subparts[name] = (first, now, max(top, kb))
            used = machine_used_kb()
            if used > machine_peak:
                machine_peak, machine_at = used, now
            write_subparts(args.subparts, subparts, machine_peak, machine_at)
        time.sleep(SAMPLE_SECONDS)
    seconds = time.time() - start
    new = not os.path.exists(args.table)
    with open(args.table, 'a') as table:
        if new:
            table.write('part\tseconds\tpeak_gb\texit\tstarted\n')
        table.write(f'{args.part}\t{seconds:.0f}\t{peak / 1048576:.1f}\t{process.returncode}\t'
                    f'{stamp(start)}\n')
    print(f'measure: {args.part} {seconds:.0f} s, peak {peak / 1048576:.1f} GB, exit {process.returncode}')
    return process.returncode


if __name__ == '__main__':
    sys.exit(main())
