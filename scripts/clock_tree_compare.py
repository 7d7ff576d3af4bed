#!/usr/bin/env python3
import argparse
import collections
import csv
import sys

NET_COLUMNS = ["net", "level", "parent", "part", "gate", "driver", "master", "x_um", "y_um", "loads", "sinks",
               "signature", "wire_um", "pin_ff", "wire_ff", "internal_uw", "switching_uw", "leakage_uw"]
SINK_COLUMNS = ["pin", "master", "kind", "net", "level", "x_um", "y_um"]
NUMBERS = ["x_um", "y_um", "wire_um", "pin_ff", "wire_ff", "internal_uw", "switching_uw", "leakage_uw"]
UPPER_PARTS = ("root", "tree")
# The tree builder's nets, without the branches that the flow adds after it
TREE_PARTS = ("root", "tree", "gated")


def fail(text):
    print(f"clock_tree_compare: FAIL {text}")
    sys.exit(1)


def read_table(path, columns):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames != columns:
                fail(f"{path}: columns {reader.fieldnames}, expected {columns}")
            rows = list(reader)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} holds no rows")
    for number, row in enumerate(rows, 2):
        if None in row or any(value is None for value in row.values()):
            fail(f"{path} line {number}: wrong number of fields")
        try:
            row["level"] = int(row["level"])
            for column in NUMBERS:
                if column in row:
                    row[column] = float(row[column])
            for column in ("loads", "sinks"):
                if column in row:
                    row[column] = int(row[column])
        except ValueError:
            fail(f"{path} line {number}: a field that is not a number")
    return rows


# The sign-off's power of each instance with the workload's activity (power/instances.tsv of a power run),
# in uW by instance name
def read_power(path):
    table = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader, None)
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{path}: header {header}")
            for number, fields in enumerate(reader, 2):
                if len(fields) != 6:
                    fail(f"{path} line {number}: wrong number of fields")
                try:
                    table[fields[0]] = float(fields[5]) * 1e6
                except ValueError:
                    fail(f"{path} line {number}: a total that is not a number")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return table


def workload(rows, table):
    if table is None:
        return None
    missing = [row["driver"] for row in rows if row["driver"] not in table]
    if missing:
        fail(f"no sign-off power for {len(missing)} tree drivers, the first {missing[0]}")
    return sum(table[row["driver"]] for row in rows)


def power(row):
    return row["internal_uw"] + row["switching_uw"] + row["leakage_uw"]


# A leaf drives register, latch or macro clock pins, so its sinks are its own loads.
def leaves(nets, sinks):
    driving = {sink["net"] for sink in sinks}
    return {row["net"] for row in nets if row["net"] in driving}


def masters(rows):
    counts = collections.Counter(row["master"].replace("sg13g2_", "") for row in rows)
    return " ".join(f"{count} {name}" for name, count in sorted(counts.items()))


def level_table(label, nets, leaf_nets, table):
    print(f"\n{label}: ungated tree levels (cells, wire, pin and wire capacitance, power at the clock's rate and"
          f" with the workload's activity)")
    print(f"{'level':>5} {'nets':>5} {'wire um':>9} {'pin fF':>8} {'wire fF':>8} {'int uW':>8} {'sw uW':>8} "
          f"{'total uW':>9} {'work uW':>8}  cells")
    by_level = collections.defaultdict(list)
    for row in nets:
        if row["part"] in UPPER_PARTS:
            by_level[row["level"]].append(row)
    for level in sorted(by_level):
        rows = by_level[level]
        leaf = sum(1 for row in rows if row["net"] in leaf_nets)
        work = workload(rows, table)
        print(f"{level:>5} {len(rows):>5} {sum(r['wire_um'] for r in rows):>9.0f} {sum(r['pin_ff'] for r in rows):>8.1f} "
              f"{sum(r['wire_ff'] for r in rows):>8.1f} {sum(r['internal_uw'] for r in rows):>8.1f} "
              f"{sum(r['switching_uw'] for r in rows):>8.1f} {sum(power(r) for r in rows):>9.1f} "
              f"{'-' if work is None else f'{work:.1f}':>8}  "
              f"{masters(rows)}{f' ({leaf} leaves)' if leaf else ''}")


def summary(nets, leaf_nets, table):
    groups = collections.OrderedDict()
    groups["ungated tree above the leaves"] = [r for r in nets if r["part"] in UPPER_PARTS and r["net"] not in leaf_nets]
    groups["ungated leaves"] = [r for r in nets if r["part"] in UPPER_PARTS and r["net"] in leaf_nets]
    groups["below the gates, above the leaves"] = [r for r in nets if r["part"] == "gated" and r["net"] not in leaf_nets]
    groups["below the gates, leaves"] = [r for r in nets if r["part"] == "gated" and r["net"] in leaf_nets]
    groups["macro branches"] = [r for r in nets if r["part"] == "branch"]
    groups["synchronizer branch"] = [r for r in nets if r["part"] == "synchronizer"]
    groups["whole tree"] = nets
    result = collections.OrderedDict()
    for name, rows in groups.items():
        work = workload(rows, table)
        result[name] = (len(rows), sum(r["wire_um"] for r in rows), sum(r["pin_ff"] for r in rows),
                        sum(r["wire_ff"] for r in rows), sum(power(r) for r in rows), -1.0 if work is None else work)
    return result


# The first level at which a net of the tree builder's in one layout holds registers that no net of the other
# holds
def part_point(first, second, labels):
    signatures = [collections.defaultdict(set), collections.defaultdict(set)]
    for side, nets in enumerate((first, second)):
        for row in nets:
            if row["part"] in TREE_PARTS:
                signatures[side][row["level"]].add((row["signature"], row["sinks"]))
    print("\nnets whose registers a net of the other tree at the same level holds exactly")
    print(f"{'level':>5} {labels[0]:>14} {labels[1]:>14}")
    parted = None
    for level in sorted(set(signatures[0]) | set(signatures[1])):
        same = signatures[0][level] & signatures[1][level]
        print(f"{level:>5} {len(same):>6} of {len(signatures[0][level]):<5} {len(same):>6} of {len(signatures[1][level]):<5}")
        if parted is None and (signatures[0][level] != signatures[1][level]):
            parted = level
    return parted


def show_level(level, nets, label):
    rows = sorted((r for r in nets if r["level"] == level and r["part"] in TREE_PARTS), key=lambda r: -r["sinks"])
    print(f"  {label}, level {level}:")
    for row in rows[:12]:
        print(f"    {row['net']} {row['part']} {row['master']} at ({row['x_um']:.0f}, {row['y_um']:.0f}) "
              f"loads {row['loads']} registers {row['sinks']} wire {row['wire_um']:.0f} um")


def sink_moves(first, second, labels):
    places = {row["pin"]: row for row in first}
    moved = []
    for row in second:
        other = places.get(row["pin"])
        if other is None:
            continue
        distance = abs(row["x_um"] - other["x_um"]) + abs(row["y_um"] - other["y_um"])
        moved.append(distance)
    print(f"\nclock pins in both trees: {len(moved)} of {len(first)} ({labels[0]}) and {len(second)} ({labels[1]})")
    if moved:
        moved.sort()
        print(f"  moved by placement: {sum(1 for d in moved if d > 0.01)}, median {moved[len(moved) // 2]:.1f} um, "
              f"90th percentile {moved[int(0.9 * len(moved))]:.1f} um, largest {moved[-1]:.1f} um")
    groups = [collections.defaultdict(set), collections.defaultdict(set)]
    for side, rows in enumerate((first, second)):
        for row in rows:
            groups[side][row["net"]].add(row["pin"])
    clusters = [{frozenset(pins) for pins in side.values()} for side in groups]
    common = clusters[0] & clusters[1]
    print(f"  leaf clusters with the same clock pins: {len(common)} of {len(clusters[0])} ({labels[0]}) and "
          f"{len(clusters[1])} ({labels[1]})")


def branches(nets, sinks, label):
    by_name = {row["net"]: row for row in nets}
    print(f"\n{label}: macro clock branches (routed length of the branch nets, stub from the split's driver "
          f"to the branch's first cell by Manhattan distance)")
    print(f"{'macro clock pin':<62} {'split':<30} {'routed um':>9} {'stub um':>7} {'direct um':>9}")
    for sink in sorted((s for s in sinks if s["kind"] == "macro"), key=lambda s: s["pin"]):
        chain = []
        net = by_name[sink["net"]]
        while net["part"] == "branch":
            chain.append(net)
            net = by_name[net["parent"]]
        split = net
        routed = sum(row["wire_um"] for row in chain)
        stub = 0.0
        if chain:
            first_cell = chain[-1]
            stub = abs(first_cell["x_um"] - split["x_um"]) + abs(first_cell["y_um"] - split["y_um"])
        direct = abs(sink["x_um"] - split["x_um"]) + abs(sink["y_um"] - split["y_um"])
        name = sink["pin"].replace("u_core.", "").replace(".u_macro", "")
        print(f"{name:<62} {split['net'] if chain else '(own leaf)':<30} {routed:>9.1f} {stub:>7.1f} {direct:>9.1f}")


def main():
    parser = argparse.ArgumentParser(description="two layouts' clk trees side by side")
    parser.add_argument("--label", action="append", required=True, help="name of each layout, twice")
    parser.add_argument("--nets", action="append", required=True, help="nets table of each layout, twice")
    parser.add_argument("--sinks", action="append", required=True, help="sinks table of each layout, twice")
    parser.add_argument("--power", action="append", help="the sign-off's power/instances.tsv of each layout, twice")
    arguments = parser.parse_args()
    if not (len(arguments.label) == len(arguments.nets) == len(arguments.sinks) == 2):
        fail("give --label, --nets and --sinks twice each")
    nets = [read_table(path, NET_COLUMNS) for path in arguments.nets]
    sinks = [read_table(path, SINK_COLUMNS) for path in arguments.sinks]
    if arguments.power is not None and len(arguments.power) != 2:
        fail("give --power twice or not at all")
    tables = [read_power(path) for path in arguments.power] if arguments.power else [None, None]
    leaf_sets = [leaves(nets[side], sinks[side]) for side in (0, 1)]

    for side in (0, 1):
        level_table(arguments.label[side], nets[side], leaf_sets[side], tables[side])

    print("\nparts of the tree, each layout's figure then the other's: nets, wire um, pin fF, wire fF, power uW at"
          " the clock's rate, power uW with the workload's activity (-1 without a sign-off table)")
    sums = [summary(nets[side], leaf_sets[side], tables[side]) for side in (0, 1)]
    for name in sums[0]:
        a, b = sums[0][name], sums[1][name]
        print(f"  {name:<34} " + "  ".join(f"{x:>9.1f} {y:>9.1f}" for x, y in zip(a, b))
              + f"  change {b[4] - a[4]:+.1f} and {b[5] - a[5]:+.1f} uW")

    parted = part_point(nets[0], nets[1], arguments.label)
    if parted is None:
        print("\nthe trees hold the same registers under every net")
    else:
        print(f"\nthe trees part at level {parted}")
        for side in (0, 1):
            show_level(parted, nets[side], arguments.label[side])
    sink_moves(sinks[0], sinks[1], arguments.label)
    for side in (0, 1):
        branches(nets[side], sinks[side], arguments.label[side])
    print("clock_tree_compare: done")


if __name__ == "__main__":
    main()
