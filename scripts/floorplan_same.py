#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from layout_files import Design, LayoutError, read_lef_macros, read_text, section

EDGE_SHARE = 0.10           # a port this close to an edge, as a share of the die's height, is on that edge


# FINGERPRINT
def read_pins(design):
    """Each pin's net, direction, use and ports, a port being its place, orientation and shapes."""
    _, body = section(design.text, "PINS", design.path)
    pins = {}
    for entry in body.split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        head = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not head:
            raise LayoutError(f"unparsed pin in {design.path}: {entry[:80]}")
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        chunks = re.split(r"\+\s+PORT\b", entry)
        ports = []
        for chunk in chunks[1:] if len(chunks) > 1 else chunks:
            if "POLYGON" in chunk:
                raise LayoutError(f"POLYGON in pin {head.group(1)} of {design.path} is not read")
            place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", chunk)
            shapes = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+)?\s+"
                                r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", chunk)
            if not place or not shapes:
                raise LayoutError(f"pin {head.group(1)} of {design.path} has a port without place or shape")
            shape_list = tuple(sorted(f"{layer} {x0} {y0} {x1} {y1}" for layer, x0, y0, x1, y1 in shapes))
            ports.append((int(place.group(1)), int(place.group(2)), place.group(3), shape_list))
        pins[head.group(1)] = {
            "net": head.group(2),
            "direction": direction.group(1) if direction else "-",
            "use": use.group(1) if use else "-",
            "ports": sorted(ports),
        }
    if not pins:
        raise LayoutError(f"no pins in {design.path}")
    return pins


def fingerprint(def_file, lefs):
    macros = read_lef_macros(lefs)
    design = Design(def_file)
    lines = [f"units {design.dbu}", "die {} {} {} {}".format(*design.die)]

    # ROWS
    sites = sum(row[3] * row[4] for row in design.rows)
    site_names = sorted({row[0] for row in design.rows})
    if len(site_names) != 1:
        raise LayoutError(f"rows of {len(site_names)} sites in {def_file}: {', '.join(site_names)}")
    size = re.search(rf"^SITE\s+{re.escape(site_names[0])}\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                     "\n".join(read_text(lef) for lef in lefs), re.S | re.M)
    if not size:
        raise LayoutError(f"no SITE {site_names[0]} in the LEF files")
    site_area = float(size.group(1)) * float(size.group(2))
    x0 = min(row[1] for row in design.rows)
    y0 = min(row[2] for row in design.rows)
    x1 = max(row[1] + row[3] * row[5] for row in design.rows)
    y1 = max(row[2] for row in design.rows)
    lines.append(f"rows {len(design.rows)} site {site_names[0]} sites {sites} area_um2 {sites * site_area:.2f} "
                 f"origins {x0} {y0} {x1} {y1}")

    # PINS
    pins = read_pins(design)
    edges = {"north": [], "south": [], "west": [], "east": []}
    margin = EDGE_SHARE * (design.die[3] - design.die[1])
    for name in sorted(pins):
        pin = pins[name]
        for x, y, orient, shapes in pin["ports"]:
            lines.append(f"pin {name} net {pin['net']} {pin['direction']} {pin['use']} port at {x} {y} {orient}")
            lines.extend(f"pin {name} shape of port at {x} {y}: {shape}" for shape in shapes)
            distances = {"south": y - design.die[1], "north": design.die[3] - y,
                         "west": x - design.die[0], "east": design.die[2] - x}
            edge = min(distances, key=distances.get)
            if distances[edge] <= margin:
                edges[edge].append((x if edge in ("north", "south") else y, name))
    for edge, ports in edges.items():
        lines.append(" ".join(["order", edge] + [name for _, name in sorted(ports)]))

    # PAD RING AND MACROS
    placed = []
    for name in sorted(design.components):
        component = design.components[name]
        master = macros.get(component["master"])
        if master is None:
            raise LayoutError(f"no LEF for {component['master']} ({name})")
        kind = master["class"].split()[0]
        if kind not in ("PAD", "COVER", "BLOCK"):
            continue
        if component["status"] == "UNPLACED":
            raise LayoutError(f"{name} is not placed in {def_file}")
        label = "macro" if kind == "BLOCK" else "pad"
        placed.append(f"{label} {name} {component['master']} at {component['x']} {component['y']} "
                      f"{component['orient']}")
    return lines + sorted(placed, key=lambda line: (line.startswith("macro"), line))


# COMPARISON
def keyed(lines):
    """Fingerprint lines by item: die, rows, each pin's ports, each edge's order, each pad and macro."""
    items = {}
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] in ("units", "die", "rows"):
            items[(words[0],)] = " ".join(words[1:])
        elif words[0] in ("pin", "order", "pad", "macro"):
            key = (words[0], words[1])
            if words[0] == "pin":
                items.setdefault(key, []).append(" ".join(words[2:]))
            else:
                items[key] = " ".join(words[2:])
        else:
            raise LayoutError(f"unparsed fingerprint line: {line[:80]}")
    return items


def differences(reference, current):
    faults = []
    for key in sorted(set(reference) | set(current)):
        label = " ".join(key)
        if key not in current:
            faults.append(f"{label}: missing here (reference: {summary(reference[key])})")
        elif key not in reference:
            faults.append(f"{label}: not in the reference (here: {summary(current[key])})")
        elif key[0] == "order" and reference[key] != current[key]:
            before, after = reference[key].split(), current[key].split()
            position = next((index for index, (a, b) in enumerate(zip(before, after)) if a != b),
                            min(len(before), len(after)))
            faults.append(f"pin order along the {key[1]} edge differs from position {position + 1}: "
                          f"reference {' '.join(before[position:position + 4])}, "
                          f"here {' '.join(after[position:position + 4])}")
        elif key[0] == "pin" and sorted(reference[key]) != sorted(current[key]):
            gone = sorted(set(reference[key]) - set(current[key]))
            new = sorted(set(current[key]) - set(reference[key]))
            ports_gone = [line for line in gone if line.startswith("net ")]
            ports_new = [line for line in new if line.startswith("net ")]
            if ports_gone or ports_new:
                faults.append(f"{label}: reference {summary(ports_gone)}, here {summary(ports_new)}")
            else:
                faults.append(f"{label}: {len(gone)} shapes differ, reference {summary(gone)}, "
                              f"here {summary(new)}")
        elif key[0] != "pin" and reference[key] != current[key]:
            faults.append(f"{label}: reference {reference[key]}, here {current[key]}")
    return faults


def summary(value):
    text = value if isinstance(value, str) else "; ".join(value)
    return text if len(text) <= 160 else text[:157] + "..."


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reference", help="fingerprint to compare with")
    parser.add_argument("--write", help="write the DEF's fingerprint to this file")
    parser.add_argument("--source", default="", help="header line of a written fingerprint: where the DEF is from")
    parser.add_argument("--regenerate", default="", help="header line of a written fingerprint: how to remake it")
    args = parser.parse_args()

    try:
        lines = fingerprint(args.def_file, args.lef)
        if args.write:
            source = args.source or args.def_file
            header = [f"# Floorplan fingerprint written by scripts/floorplan_same.py from {source}."]
            if args.regenerate:
                header.append(f"# Regenerate with: {args.regenerate}")
            Path(args.write).write_text("\n".join(header + lines) + "\n")
            print(f"floorplan_same: wrote {args.write}, {len(lines)} lines from {args.def_file}")
            return 0
        if not args.reference:
            raise LayoutError("give --reference to compare with, or --write")
        reference = keyed(read_text(args.reference).splitlines())
        current = keyed(lines)
        faults = differences(reference, current)
    except (LayoutError, OSError, ValueError) as error:
        print(f"floorplan_same: FAIL {error}")
        return 1

    counts = {kind: sum(1 for key in current if key[0] == kind) for kind in ("pin", "pad", "macro")}
    print(f"floorplan_same: {args.def_file} against {args.reference}")
    print(f"floorplan_same: die {current.get(('die',))}, rows {current.get(('rows',))}")
    print(f"floorplan_same: {counts['pin']} pins, {counts['pad']} pad ring cells and bond pads, "
          f"{counts['macro']} macros")
    for fault in faults:
        print(f"floorplan_same: {fault}")
    if faults:
        print(f"floorplan_same: FAIL {len(faults)} differences from the reference floorplan")
        return 1
    print("floorplan_same: PASS outline, rows, pins, pin order, pad ring and macros as in the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
