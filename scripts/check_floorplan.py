#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

UTILIZATION_TOLERANCE = 3.0      # percent points around the plan's utilization
SCAN_MASTER = re.compile(r"sg13g2_sdf")
# Spare flops stand outside the chains with their scan pins tied low until a metal-only change stitches one in.
SPARE_FLOP = re.compile(r"spare_\d+_\d+_flop_\d+$")
TIE_LOW_MASTER = "sg13g2_tielo"
LOCKUP_MASTER = "sg13g2_dllrq_1"
SIGNAL_LAYERS = ("Metal1", "Metal5")
WIDE_TOP_METAL = 5.0             # TopMetal2 lines wider than this keep this spacing over long runs (TM2.bR)
LONG_RUN = 50.0


def unescape(name):
    return name.replace("\\", "")


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "CLASS" and not pin:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"use": "SIGNAL", "rects": []}
            elif pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "RECT":
                masters[name]["pins"][pin]["rects"].append([float(v) for v in words[1:5]])
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


# DEF
def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return found.group(1) if found else ""


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = {}
    for statement in section(text, "COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        components[unescape(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }
    nets = {}
    # Pad nets stand among the special nets.
    for statement in (section(text, "SPECIALNETS") + section(text, "NETS")).split(";"):
        found = re.search(r"-\s+(\S+)(.*)", statement, re.S)
        if not found:
            continue
        name, rest = found.groups()
        rest = rest.split("+ ROUTED")[0].split("+ FIXED")[0]
        nets.setdefault(unescape(name), []).extend((unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest))
    top_metal = []
    for layer, width, shape, points in re.findall(
            r"(?:ROUTED|NEW) (TopMetal2) (\d+)(?: \+ SHAPE (\w+))?((?: \( [-\d*]+ [-\d*]+(?: \d+)? \))+)",
            section(text, "SPECIALNETS")):
        coordinates = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
        if len(coordinates) != 2:
            continue
        (x1, y1), (x2, y2) = coordinates
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        x1, y1, x2, y2 = (float(v) / units for v in (x1, y1, x2, y2))
        half = float(width) / units / 2
        if y1 == y2:
            top_metal.append(("h", float(width) / units, [min(x1, x2), y1 - half, max(x1, x2), y1 + half]))
        elif x1 == x2:
            top_metal.append(("v", float(width) / units, [x1 - half, min(y1, y2), x1 + half, max(y1, y2)]))
    return {"die": die, "components": components, "nets": nets, "units": units, "top_metal": top_metal}


def read_make_variables(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?+]?=\s*(.*)", line)
        if found:
            values[found.group(1)] = found.group(2).strip()
    return values


# CHECKS
class Report:
    def __init__(self):
        self.faults = []

    def check(self, ok, what):
        print(("pass  " if ok else "FAIL  ") + what)
        if not ok:
            self.faults.append(what)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def signal_pin_edge(master, orient):
    # The edge that the signal pins of a macro face once it is placed in this orientation.
    width, height = master["size"]
    ys = [(r[1] + r[3]) / 2 for p in master["pins"].values() if p["use"] == "SIGNAL" for r in p["rects"]]
    bottom = sum(1 for y in ys if y < height / 2) >= len(ys) / 2
    flipped = orient in ("MX", "R180", "FS", "S")
    return "south" if bottom != flipped else "north"


def check_macros(design, plan, masters, report):
    core = plan["core"]
    middle = (plan["channel"][0] + plan["channel"][1]) / 2
    placed = {}
    for name, component in design["components"].items():
        if masters.get(component["master"], {}).get("class") == "BLOCK":
            placed[name] = component
    report.check(len(placed) == len(plan["macros"]), f"{len(placed)} macros placed, plan has {len(plan['macros'])}")
    boxes = []
    for name, component in sorted(placed.items()):
        found = re.search(r"u_([a-z0-9_]+)[./]u_macro$", name)
        key = found.group(1) if found else None
        want = plan["macros"].get(key)
        if want is None:
            report.check(False, f"macro {name} has no site in the plan")
            continue
        box = box_of(component, masters)
        inside = box[0] >= core[0] - 1e-3 and box[1] >= core[1] - 1e-3 and box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3
        report.check(inside and component["status"] in ("FIXED", "FIRM", "PLACED"), f"macro {key} inside the core")
        report.check(abs(box[0] - want["x"]) < 0.01 and abs(box[1] - want["y"]) < 0.01,
                     f"macro {key} at its planned site ({want['x']}, {want['y']})")
        report.check(component["orient"] in (want["orient"], {"MX": "FS", "R0": "N"}[want["orient"]]),
                     f"macro {key} orientation {component['orient']}, planned {want['orient']}")
        edge = signal_pin_edge(masters[component["master"]], component["orient"])
        facing = "south" if (box[1] + box[3]) / 2 > middle else "north"
        report.check(edge == facing, f"macro {key} pins face the channel ({edge} edge)")
        boxes.append((key, box))
    overlapping = [(key, other) for i, (key, box) in enumerate(boxes) for other, other_box in boxes[i + 1:]
                   if overlap(box, other_box)]
    report.check(not overlapping, "no macros overlap" + (f": {overlapping[0]}" if overlapping else ""))


def check_cells(design, plan, masters, report):
    core = plan["core"]
    cell_area = 0.0
    macro_area = 0.0
    in_keepout = []
    unplaced = 0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["class"].startswith("PAD") or master["class"].startswith("COVER"):
            continue
        if component["x"] is None:
            unplaced += 1
            continue
        box = box_of(component, masters)
        area = (box[2] - box[0]) * (box[3] - box[1])
        if master["class"] == "BLOCK":
            macro_area += area
            continue
        if component["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        cell_area += area
        if any(overlap(box, keepout) for keepout in plan["keepouts"]):
            in_keepout.append(name)
    report.check(unplaced == 0, f"{unplaced} cells unplaced")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = 100.0 * plan["utilization"]
    report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization {utilization:.1f}% against {target:.0f}% +- {UTILIZATION_TOLERANCE:.0f}")
    report.check(not in_keepout, f"{len(in_keepout)} cells in keep-outs" + (f", such as {in_keepout[0]}" if in_keepout else ""))
    return utilization


def pad_of_net(design, net, masters):
    for instance, pin in design["nets"].get(net, []):
        component = design["components"].get(instance)
        if component and masters.get(component["master"], {}).get("class", "").startswith("PAD"):
            return instance
    return None


def check_pads(design, plan, masters, report):
    die = design["die"]
    for edge, entries in plan["pads"].items():
        order = []
        for kind, name, suffix, x in entries:
            if kind == "port":
                net = next((n for n, conns in design["nets"].items() if ("PIN", name) in conns), None)
                order.append(pad_of_net(design, net, masters) if net else None)
            else:
                order.append(next((n for n, c in design["components"].items()
                                   if c["master"] == name and n.endswith(suffix)), None))
        report.check(None not in order, f"every {edge} pad found")
        placed = [design["components"][name] for name in order if name]
        ys = [c["y"] for c in placed]
        on_edge = all(y > die[3] / 2 for y in ys) if edge == "north" else all(y < die[3] / 2 for y in ys)
        report.check(on_edge, f"{edge} pads on the {edge} edge")
        xs = [c["x"] for c in placed]
        report.check(xs == sorted(xs), f"{edge} pads in the planned order, west to east")


def through_repeaters(net, sinks, net_of, components):
    # (net, inverted) for the net and every net behind the buffers and inverters that repair put on it.
    found = []
    pending = [(net, False)]
    while pending:
        current, inverted = pending.pop()
        if current is None:
            continue
        found.append((current, inverted))
        for instance, pin in sinks.get(current, []):
            master = components[instance]["master"]
            if pin == "A" and master.startswith("sg13g2_buf_"):
                pending.append((net_of.get((instance, "X")), inverted))
            elif pin == "A" and master.startswith("sg13g2_inv_"):
                pending.append((net_of.get((instance, "Y")), not inverted))
    return found


def next_elements(net, sinks, net_of, components, scan_flops):
    found = []
    for current, inverted in through_repeaters(net, sinks, net_of, components):
        for instance, pin in sinks.get(current, []):
            master = components[instance]["master"]
            if not inverted and ((pin == "SCD" and instance in scan_flops) or (pin == "D" and master == LOCKUP_MASTER)):
                found.append((instance, pin))
    return found


def final_net(net, sinks, net_of, components):
    # The net behind the repeaters where the test_mode gate sits.
    for current, inverted in through_repeaters(net, sinks, net_of, components):
        if not inverted and any(components[i]["master"].startswith("sg13g2_and2") for i, p in sinks.get(current, [])):
            return current
    return net


def trace_chains(design, masters, report):
    components = design["components"]
    sinks = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance in components:
                sinks.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    scan_flops = {n for n, c in components.items() if SCAN_MASTER.match(c["master"])}
    spares = {n for n in scan_flops if SPARE_FLOP.match(n)}
    lengths = []
    visited = set()
    for index in (0, 1):
        net = next((n for n, conns in design["nets"].items() if ("PIN", f"scan_in[{index}]") in conns), None)
        pad = pad_of_net(design, net, masters) if net else None
        net = net_of.get((pad, "p2c")) if pad else None
        length = 0
        last = None
        while net is not None:
            step = next_elements(net, sinks, net_of, components, scan_flops)
            if len(step) != 1:
                break
            instance, pin = step[0]
            if instance in visited:
                break
            visited.add(instance)
            if instance in scan_flops:
                length += 1
                last = instance
            net = net_of.get((instance, "Q"))
        net = final_net(net, sinks, net_of, components)
        gate = [i for i, p in sinks.get(net, []) if components[i]["master"].startswith("sg13g2_and2")] if net else []
        out_pad = pad_of_net(design, net_of.get((gate[0], "X")), masters) if gate else None
        out_port = [p for i, p in design["nets"].get(net_of.get((out_pad, "pad"), ""), []) if i == "PIN"] if out_pad else []
        report.check(out_port == [f"scan_out[{index}]"], f"chain {index} ends on scan_out[{index}] through its test_mode gate")
        report.check(last is not None and "first_stage" not in last, f"chain {index} does not end on a synchronizer's first stage")
        lengths.append(length)
    # Every scan flop but the spares is in a chain, and a spare outside the chains keeps its scan pins tied low.
    required = scan_flops - spares
    chained = required & visited
    apart = spares - visited
    report.check(len(required) > 0 and chained == required,
                 f"chains hold {len(chained)} of {len(required)} scan flops, {len(apart)} spare flops apart")
    untied = []
    for spare in sorted(apart):
        for pin in ("SCD", "SCE"):
            net = net_of.get((spare, pin))
            drivers = [i for i, p in design["nets"].get(net, []) if components.get(i, {}).get("master") == TIE_LOW_MASTER]
            if not drivers:
                untied.append(f"{spare}/{pin}")
    report.check(not untied, f"{len(apart)} spare flops apart with scan input and enable tied low"
                 + (f", not tied: {' '.join(untied[:3])}" + (" and more" if len(untied) > 3 else "") if untied else ""))
    report.check(len(lengths) == 2 and abs(lengths[0] - lengths[1]) <= 1,
                 f"chain lengths {lengths} equal (within one flop where the count is odd)")
    return lengths


def check_top_metal(design, report):
    # Parallel TopMetal2 lines, one of them wider than 5 um, running side by side for over 50 um.
    close = []
    lines = design["top_metal"]
    for i, (direction, width, box) in enumerate(lines):
        for other_direction, other_width, other in lines[i + 1:]:
            if direction != other_direction or max(width, other_width) <= WIDE_TOP_METAL:
                continue
            along, across = (0, 1) if direction == "h" else (1, 0)
            run = min(box[along + 2], other[along + 2]) - max(box[along], other[along])
            gap = max(other[across] - box[across + 2], box[across] - other[across + 2])
            if run > LONG_RUN and 0 < gap < WIDE_TOP_METAL - 1e-6:
                close.append((box, other, gap))
    report.check(bool(lines), f"{len(lines)} TopMetal2 lines of the grid read")
    report.check(not close, f"TopMetal2 lines wider than {WIDE_TOP_METAL:g} um keep {WIDE_TOP_METAL:g} um over runs of "
                 f"{LONG_RUN:g} um" + (f": {len(close)} pairs closer, such as {close[0]}" if close else ""))


def check_settings(settings, report):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    report.check((low, high) == SIGNAL_LAYERS, f"signal routing layers {low} to {high}, planned {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    plan = json.loads(Path(args.plan).read_text())
    settings = read_make_variables(args.config)
    report = Report()
    check_settings(settings, report)
    check_macros(design, plan, masters, report)
    utilization = check_cells(design, plan, masters, report)
    check_pads(design, plan, masters, report)
    check_top_metal(design, report)
    lengths = trace_chains(design, masters, report)
    print(f"figure utilization_pct {utilization:.1f}")
    print(f"figure scan_chain_lengths {lengths[0]} {lengths[1]}")
    if report.faults:
        print(f"check_floorplan: {len(report.faults)} faults")
        sys.exit(1)
    print("check_floorplan: clean")


if __name__ == "__main__":
    main()
