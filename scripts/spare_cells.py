#!/usr/bin/env python3
import argparse
import re
import statistics
import sys

from layout_files import Design, LayoutError, read_lef_macros, read_spares_used, read_text, section

REACH_UM = 300.0                 # the specification's distance from any cell to a complete group
# Cells whose nearest complete group on the unchanged base was a group that a metal-only change used are held
# to twice the lattice's measured reach instead. In the turned frame u = x + y, v = x - y the staggered
# lattice of pitch 250 um is a square grid of pitch 500 um on which Manhattan distance is the larger of the
# two differences. A cell lies within one pitch of its own point on both axes, so the neighbouring point
# on the axis of its larger offset is at most two pitches away. Groups moved off macros and keep-outs made
# the built reach 265 um rather than 250 um (release 1.3, run 034), and we take twice that.
NEXT_GROUP_UM = 2 * 265.0
FREE_LOADS = 7                   # a net with at most this many loads can take a used spare flop
SHARE_PCT = (1.0, 3.0)           # spares among the placed cells
OTHER_CELLS = 63000              # placed cells besides the spares
TIE_FANOUT = 8                   # the specification's fanout limit
# The project's own bound on the longest unbuffered segment of a used spare driver's feed. A feed runs from
# the nearest pin of the net that would feed the driver to the group's centre, either directly or through the
# strong buffers of other complete groups used as repeaters. A metal-only change cannot add a cell, so only
# spares that exist can repeat it, and the segment between two of them is what a wire must carry. The bound
# is a judgment: the tree builder puts a buffer every 160 um of clock wire (CTS_BUF_DISTANCE), so any segment
# over that is a longer clock wire than the tree itself has, and its slew is checked when the change is made.
# The direct feeds are reported beside it.
FEED_UM = 1000.0
REPEATER_ROLE = "buffer"

GROUP_ROLES = {
    "inverter_0": "sg13g2_inv_1", "inverter_1": "sg13g2_inv_1",
    "nand_0": "sg13g2_nand2_1", "nand_1": "sg13g2_nand2_1",
    "nor_0": "sg13g2_nor2_1", "nor_1": "sg13g2_nor2_1",
    "aoi": "sg13g2_a21oi_1", "mux": "sg13g2_mux2_1", "xor": "sg13g2_xor2_1",
    "buffer": "sg13g2_buf_8", "delay": "sg13g2_dlygate4sd3_1",
    "flop_0": "sg13g2_sdfrbpq_1", "flop_1": "sg13g2_sdfrbpq_1",
    "tie_low": "sg13g2_tielo", "tie_high": "sg13g2_tiehi",
}
INPUT_TIES = {"input_low": "sg13g2_tielo", "input_high": "sg13g2_tiehi"}
# A group far from every free leaf or reset net of a kind holds a spare driver for it, tied and open like the
# rest of the group: a buffer for the rising edge and the reset, an inverter for the falling edge, each fed
# from a rising net of the tree or a reset net of the flops' polarity by a metal-only change.
DRIVER_ROLES = {"clock_rise": ("rise", "sg13g2_buf_"), "clock_fall": ("fall", "sg13g2_inv_"),
                "reset": ("reset", "sg13g2_buf_")}
DRIVER_OF_KIND = {kind: role for role, (kind, _) in DRIVER_ROLES.items()}
# Flops held so that neither the tree nor the scan stitch takes them
FLOP_TIES = {"CLK": "low", "D": "low", "SCD": "low", "SCE": "low", "RESET_B": "high"}
SPARE_NAME = re.compile(r"spare_(\d+)_(\d+)_([a-z_]+?)(?:_(\d+))?$")
FLOP_MASTER = re.compile(r"sg13g2_(sdf|df)")
FILLER_MASTER = re.compile(r"sg13g2_(fill|decap)")


# LEF PINS
def read_lef_pins(paths):
    """Direction of every signal pin of every macro: {master: {pin: INPUT | OUTPUT | INOUT}}."""
    pins = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            found = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", match.group(2), re.S | re.M):
                use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
                found[pin.group(1)] = direction.group(1) if direction else "INPUT"
            pins[match.group(1)] = found
    return pins


# DEF NETS
def read_nets(design):
    """Connections of every net: {net: [(instance or PIN, pin)]}, without routing. The pad nets stand among the
    special nets, whose pattern connections (* VDD) are left out."""
    nets = {}
    for name in ("SPECIALNETS", "NETS"):
        _, body = section(design.text, name, design.path)
        for entry in body.split(";"):
            entry = entry.strip()
            if not entry:
                continue
            head = re.match(r"-\s+(\S+)(.*)$", entry, re.S)
            if not head:
                raise LayoutError(f"unparsed net in {design.path}: {entry[:80]}")
            net, rest = head.groups()
            rest = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD|NOSHIELD|USE|SOURCE|WEIGHT|PROPERTY)\b", rest)[0]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)", rest)
            nets.setdefault(net, []).extend(c for c in connections if c[0] != "*")
    return nets


class Layout:
    def __init__(self, def_path, lef_paths):
        self.macros = read_lef_macros(lef_paths)
        self.pins = read_lef_pins(lef_paths)
        self.design = Design(def_path)
        self.components = self.design.components
        self.nets = read_nets(self.design)
        self.net_of = {}
        for net, connections in self.nets.items():
            for connection in connections:
                self.net_of[connection] = net
        for name, component in self.components.items():
            if component["master"] not in self.macros:
                raise LayoutError(f"no LEF for {component['master']} ({name})")

    def direction(self, instance, pin):
        if instance == "PIN":
            return "PORT"
        return self.pins[self.components[instance]["master"]].get(pin, "SUPPLY")

    def centre(self, instance):
        component = self.components[instance]
        if component["x"] is None:
            return None
        master = self.macros[component["master"]]
        width, height = master["width"], master["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (self.design.um(component["x"]) + width / 2, self.design.um(component["y"]) + height / 2)

    def driver(self, net):
        for instance, pin in self.nets.get(net, []):
            if self.direction(instance, pin) in ("OUTPUT", "PORT"):
                return instance, pin
        return None

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, [])
                if instance != "PIN" and self.direction(instance, pin) in ("INPUT", "INOUT")]


# CLOCK TREE
def clock_leaves(layout, port, used=()):
    """Nets of the port's tree that drive flop clock pins, each with its edge: rise where the flops see the
    port's rising edge. Returns the leaves, the flops that the tree clocks, and every net of the tree with its
    edge and whether any flop lies below it (the branches to macro clock pins have none)."""
    start = next((net for net, connections in layout.nets.items() if ("PIN", port) in connections), None)
    if start is None:
        raise LayoutError(f"no net on port {port}")
    leaves = {}
    flops = set()
    pending = [(start, False)]
    edges = {}
    below = {}
    while pending:
        net, inverted = pending.pop()
        if net in edges:
            continue
        edges[net] = "fall" if inverted else "rise"
        below[net] = []
        for instance, pin in layout.loads(net):
            master = layout.components[instance]["master"]
            kind = layout.macros[master]["class"]
            if kind.startswith("PAD"):
                following, flip = layout.net_of.get((instance, "p2c")), False
            elif master.startswith(("sg13g2_buf_", "sg13g2_dlygate")) and pin == "A":
                following, flip = layout.net_of.get((instance, "X")), False
            elif master.startswith("sg13g2_inv_") and pin == "A":
                following, flip = layout.net_of.get((instance, "Y")), True
            elif re.match(r"sg13g2_s?lgcp_", master) and pin == "CLK":
                following, flip = layout.net_of.get((instance, "GCLK")), False
            elif master.startswith("sg13g2_mux2_") and pin in ("A0", "A1"):
                following, flip = layout.net_of.get((instance, "X")), False
            else:
                if FLOP_MASTER.match(master) and pin == "CLK" and (instance in used or not SPARE_NAME.match(instance)):
                    leaves[net] = "fall" if inverted else "rise"
                    flops.add(instance)
                continue
            if following is not None:
                below[net].append(following)
                pending.append((following, inverted != flip))
    # Nets with a flop below them, leaves upward
    clocking = set(leaves)
    changed = True
    while changed:
        changed = False
        for net, children in below.items():
            if net not in clocking and any(child in clocking for child in children):
                clocking.add(net)
                changed = True
    tree = {net: (edge, net in clocking) for net, edge in edges.items()}
    return leaves, flops, tree


def reset_tree(layout, flops, used=()):
    """Nets on the reset pins of the given flops, up from them through buffers and inverters and down again,
    each with True where its polarity is the flops' own. Returns the tree and the reset nets proper."""
    tree = {}
    proper = set()
    for flop in flops:
        net = layout.net_of.get((flop, "RESET_B"))
        if net is None or layout.driver(net) is None:
            continue
        proper.add(net)
        active = True
        while net is not None and net not in tree:
            tree[net] = active
            driver = layout.driver(net)
            if driver is None or driver[0] == "PIN":
                break
            master = layout.components[driver[0]]["master"]
            if not master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
                break
            active = active != master.startswith("sg13g2_inv_")
            net = layout.net_of.get((driver[0], "A"))
    # Down again through buffers and inverters, to the branches that lead to no clocked flop
    pending = list(tree.items())
    while pending:
        net, active = pending.pop()
        for instance, pin in layout.loads(net):
            master = layout.components[instance]["master"]
            spare = SPARE_NAME.match(instance) and instance not in used
            if pin != "A" or spare or not master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
                continue
            inverting = master.startswith("sg13g2_inv_")
            output = layout.net_of.get((instance, "Y" if inverting else "X"))
            if output is not None and output not in tree:
                tree[output] = active != inverting
                pending.append((output, tree[output]))
    return tree, proper


# GROUPS
def read_groups(layout):
    groups = {}
    for name, component in layout.components.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        row, column, role, index = match.groups()
        role = role if index is None else f"{role}_{index}"
        groups.setdefault(f"spare_{row}_{column}", {})[role] = name
    return groups


def pin_faults(layout, group, role, instance):
    """Faults of one spare cell's connections: an input not on a tie of its group, or tied to the wrong value,
    a connected output, or an input tie that drives too many inputs or a cell of another group."""
    faults = []
    component = layout.components[instance]
    base = re.sub(r"_\d+$", "", role)
    for pin, direction in layout.pins[component["master"]].items():
        net = layout.net_of.get((instance, pin))
        if direction == "OUTPUT" and base not in INPUT_TIES:
            others = [connection for connection in layout.nets.get(net, []) if connection != (instance, pin)]
            if others:
                faults.append(f"{instance}/{pin} output connected to {net}")
        elif direction == "OUTPUT":
            loads = layout.loads(net) if net else []
            strangers = [f"{i}/{p}" for i, p in loads if not i.startswith(group + "_")]
            if len(loads) > TIE_FANOUT or strangers:
                faults.append(f"{instance} drives {len(loads)} inputs" +
                              (f", {strangers[0]} outside its group" if strangers else ""))
        elif direction == "INPUT":
            driver = layout.driver(net) if net else None
            tie = None
            if driver and driver[0] != "PIN":
                match = SPARE_NAME.match(driver[0])
                role_of_driver = match.group(3) if match else ""
                if role_of_driver in INPUT_TIES and driver[0].startswith(group + "_"):
                    tie = "low" if role_of_driver == "input_low" else "high"
            if tie is None:
                faults.append(f"{instance}/{pin} untied" + (f" (on {net})" if net else " (open)"))
            elif role.startswith("flop") and FLOP_TIES.get(pin) not in (None, tie):
                faults.append(f"{instance}/{pin} tied {tie}, must be {FLOP_TIES[pin]}")
    return faults


def check_group(layout, group, cells, faults, used, notes):
    """Faults of one group's contents and ties. A cell in use (in the table) may have any connection. Returns
    whether the group is sound, and the masters of which it keeps a free cell (unused, tied and open)."""
    sound = True
    free = set()
    missing = [role for role, master in GROUP_ROLES.items()
               if role not in cells or layout.components[cells[role]]["master"] != master]
    if missing:
        faults.append(f"{group} incomplete: no {', '.join(missing)}")
        sound = False
    for role, instance in sorted(cells.items()):
        component = layout.components[instance]
        base = re.sub(r"_\d+$", "", role)
        if role in DRIVER_ROLES:
            if not component["master"].startswith(DRIVER_ROLES[role][1]):
                faults.append(f"{instance} is no {DRIVER_ROLES[role][1]}* driver ({component['master']})")
                sound = False
                continue
        elif role not in GROUP_ROLES and not (base in INPUT_TIES and component["master"] == INPUT_TIES[base]):
            faults.append(f"{instance} is no cell of a spare group ({component['master']})")
            sound = False
            continue
        if component["status"] == "UNPLACED":
            faults.append(f"{instance} is not placed")
            sound = False
        found = pin_faults(layout, group, role, instance)
        if instance in used:
            if not found and base not in INPUT_TIES:
                notes.append(f"{instance} is in the table but still tied and open")
            continue
        if found:
            faults.extend(found)
            sound = False
        elif role in GROUP_ROLES:
            free.add(component["master"])
    return sound, free


def group_centre(layout, cells):
    boxes = []
    for instance in cells.values():
        centre = layout.centre(instance)
        if centre is None:
            continue
        master = layout.macros[layout.components[instance]["master"]]
        boxes.append((centre[0] - master["width"] / 2, centre[1] - master["height"] / 2,
                      centre[0] + master["width"] / 2, centre[1] + master["height"] / 2))
    if not boxes:
        return None, None
    x0 = min(box[0] for box in boxes)
    y0 = min(box[1] for box in boxes)
    x1 = max(box[2] for box in boxes)
    y1 = max(box[3] for box in boxes)
    return ((x0 + x1) / 2, (y0 + y1) / 2), (x1 - x0, y1 - y0)


def nearest(point, places):
    best = None
    for name, place in places:
        distance = abs(place[0] - point[0]) + abs(place[1] - point[1])
        if best is None or distance < best[0]:
            best = (distance, name)
    return best


def nearest_two(point, places):
    """The nearest and the second-nearest of the places, as (distance, name) each."""
    first = second = (float("inf"), None)
    for name, place in places:
        distance = abs(place[0] - point[0]) + abs(place[1] - point[1])
        if distance < first[0]:
            first, second = (distance, name), first
        elif distance < second[0]:
            second = (distance, name)
    return first, second


def repeated_feed(source, repeaters, direct):
    """Minimax feed from the point source to a feeding net through repeaters {group: centre}, given each
    point's direct feed by direct(point). Returns the longest segment, the number of repeaters and the net.
    Dijkstra with the longest segment in place of the sum, fewer repeaters breaking ties."""
    best = {None: (0.0, 0)}
    points = {None: source}
    points.update(repeaters)
    done = set()
    result = None
    while True:
        pending = [(label, node) for node, label in best.items() if node not in done]
        if not pending:
            break
        label, node = min(pending, key=lambda entry: entry[0])
        done.add(node)
        distance, net = direct(points[node])
        candidate = (max(label[0], distance), label[1], net)
        if result is None or candidate[:2] < result[:2]:
            result = candidate
        if result[0] < label[0]:
            break
        for other, place in repeaters.items():
            if other in done:
                continue
            segment = abs(place[0] - points[node][0]) + abs(place[1] - points[node][1])
            label_other = (max(label[0], segment), label[1] + 1)
            if other not in best or label_other < best[other]:
                best[other] = label_other
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--used", help="table of the spare cells taken into use by a metal-only change")
    args = parser.parse_args()
    try:
        layout = Layout(args.def_file, args.lef)
        entries = read_spares_used(args.used) if args.used else []
    except LayoutError as error:
        print(f"spare_cells: FAIL {error}")
        return 1
    faults = []
    notes = []

    # TABLE OF USED SPARES
    used = {}
    for number, instance, master, group, function in entries:
        component = layout.components.get(instance)
        match = SPARE_NAME.match(instance)
        where = f"table line {number}: {instance}"
        if component is None:
            faults.append(f"{where} is not a cell of the layout")
        elif not match:
            faults.append(f"{where} is no spare cell ({component['master']})")
        elif component["master"] != master:
            faults.append(f"{where} is a {component['master']}, the table says {master}")
        elif group != f"spare_{match.group(1)}_{match.group(2)}":
            faults.append(f"{where} belongs to spare_{match.group(1)}_{match.group(2)}, the table says {group}")
        elif instance in used:
            faults.append(f"{where} is listed twice")
        else:
            used[instance] = (group, master, function)
    try:
        leaves, clocked, tree = clock_leaves(layout, args.clock, used)
    except LayoutError as error:
        print(f"spare_cells: FAIL {error}")
        return 1

    # GROUPS AND THEIR CONTENTS
    # A group is complete while it is sound and keeps a free cell of every type that a group holds. The
    # sound groups are the complete ones of the unchanged base.
    groups = read_groups(layout)
    if not groups:
        print(f"spare_cells: FAIL no spare groups in {args.def_file}")
        return 1
    reset_tree_nets, resets = reset_tree(layout, clocked, used)
    cell_types = set(GROUP_ROLES.values())
    used_groups = {group for group, _, _ in used.values()}
    complete = {}
    sound_groups = {}
    places = {}
    states = {}
    for group in sorted(groups, key=lambda name: [int(v) for v in name.split("_")[1:]]):
        sound, free_types = check_group(layout, group, groups[group], faults, used, notes)
        centre, span = group_centre(layout, groups[group])
        places[group] = (centre, span)
        lacking = sorted(cell_types - free_types)
        if sound and centre is not None:
            sound_groups[group] = centre
            if not lacking:
                complete[group] = centre
        if not sound:
            states[group] = "FAULTY"
        elif group in complete:
            states[group] = "complete"
        else:
            states[group] = "incomplete, no free " + ", ".join(lacking)
        if group in used_groups:
            count = sum(1 for instance in groups[group].values() if instance in used)
            states[group] = f"used ({count} cells), {states[group]}"

    # COUNTS
    spares = sum(len(cells) for cells in groups.values())
    placed = 0
    for name, component in layout.components.items():
        kind = layout.macros[component["master"]]["class"]
        if kind.startswith("CORE") and not FILLER_MASTER.match(component["master"]) and component["x"] is not None:
            placed += 1
    share = 100.0 * spares / placed if placed else 0.0
    if not SHARE_PCT[0] <= share <= SHARE_PCT[1]:
        faults.append(f"spares are {share:.2f}% of the placed cells, not {SHARE_PCT[0]:g}% to {SHARE_PCT[1]:g}%")
    if placed - spares > OTHER_CELLS:
        faults.append(f"{placed - spares} placed cells besides the spares, over {OTHER_CELLS}")

    # REACH
    # Every other standard cell, centre to the centre of the nearest complete group. A cell whose nearest
    # group on the base was used is held to the bound for the next complete group instead. The farthest
    # cell from the second-nearest base group, for any group, is what the use of that one group would leave.
    base_targets = sorted(sound_groups.items())
    targets = sorted(complete.items())
    worst = (0.0, None, None)
    far = 0
    next_group = {}
    far_next = 0
    without_one = (0.0, None, None)
    for name, component in layout.components.items():
        kind = layout.macros[component["master"]]["class"]
        if not kind.startswith("CORE") or FILLER_MASTER.match(component["master"]) or SPARE_NAME.match(name):
            continue
        centre = layout.centre(name)
        if centre is None:
            continue
        first, second = nearest_two(centre, base_targets)
        if second[0] > without_one[0]:
            without_one = (second[0], first[1], second[1])
        if first[1] in used_groups:
            found = nearest(centre, targets) if targets else (float("inf"), None)
            count, farthest = next_group.get(first[1], (0, (0.0, None, None)))
            if found[0] >= farthest[0]:
                farthest = (found[0], name, found[1])
            next_group[first[1]] = (count + 1, farthest)
            if found[0] > NEXT_GROUP_UM:
                far_next += 1
            continue
        found = first if first[1] in complete else (nearest(centre, targets) if targets else (float("inf"), None))
        if found[0] > worst[0]:
            worst = (found[0], name, found[1])
        if found[0] > REACH_UM:
            far += 1
    if far:
        faults.append(f"{far} cells over {REACH_UM:g} um from every complete group, the farthest {worst[1]} "
                      f"at {worst[0]:.1f} um")
    worst_next = max((farthest for _, farthest in next_group.values()), default=(0.0, None, None))
    if far_next:
        faults.append(f"{far_next} cells whose nearest group was used over {NEXT_GROUP_UM:g} um from the next "
                      f"complete group, the farthest {worst_next[1]} at {worst_next[0]:.1f} um from "
                      f"{worst_next[2]}")

    # FREE LOADS
    # Leaves and reset nets with room for one more load, by the place of their driver
    free = {"rise": [], "fall": [], "reset": []}
    edges = sorted(set(leaves.values()), key=["rise", "fall"].index)
    for net, edge in leaves.items():
        driver = layout.driver(net)
        if driver and driver[0] != "PIN" and len(layout.loads(net)) <= FREE_LOADS:
            free[edge].append((net, layout.centre(driver[0])))
    for net in resets:
        driver = layout.driver(net)
        if driver[0] != "PIN" and len(layout.loads(net)) <= FREE_LOADS:
            free["reset"].append((net, layout.centre(driver[0])))
    kinds = edges + ["reset"]

    # FEEDS
    # Nets that could feed a used spare driver, by their pins: rising nets of the clk tree with a flop below
    # them (the buffer keeps the edge, the inverter turns it), and nets of the reset tree with the flops'
    # polarity, all with at most seven loads. The pad's net and the macro clock branches are left out.
    def feed_pins(nets):
        pins = []
        for net in nets:
            driver = layout.driver(net)
            if not driver or driver[0] == "PIN" or layout.macros[layout.components[driver[0]]["master"]][
                    "class"].startswith("PAD") or len(layout.loads(net)) > FREE_LOADS:
                continue
            for instance, _ in layout.nets[net]:
                centre = layout.centre(instance) if instance != "PIN" else None
                if centre is not None:
                    pins.append((net, centre))
        return pins
    rising = feed_pins(net for net, (edge, clocking) in tree.items() if edge == "rise" and clocking)
    feeds = {"rise": rising, "fall": rising,
             "reset": feed_pins(net for net, active in reset_tree_nets.items() if active)}

    print(f"spare_cells: {args.def_file}")
    print(f"spare_cells: without any one group of the base, the farthest cell of its share is {without_one[0]:.1f} um "
          f"from the next group ({without_one[1]} to {without_one[2]})")
    print(f"spare_cells: {args.clock} tree leaves {len(leaves)} ("
          + ", ".join(f"{sum(1 for e in leaves.values() if e == edge)} {edge}, {len(free[edge])} of them free"
                      for edge in edges)
          + f"), reset nets {len(resets)} ({len(free['reset'])} free), feed nets "
          + f"{len(set(net for net, _ in rising))} clock, {len(set(net for net, _ in feeds['reset']))} reset")

    # TABLE
    # For each kind the distance to the nearest free load, or 0 where the group holds the matching driver,
    # and then that driver's feed.
    # The repeated feed goes through the free strong buffers of other sound groups, each fed at its centre.
    print(f"spare_cells: feeds direct from the group's centre to the nearest pin of a feeding net, and repeated "
          f"through other sound groups' free {REPEATER_ROLE} cells (longest segment, repeaters)")
    header = f"{'group':<12} {'cells':>5} {'x um':>8} {'y um':>8} {'span um':>13} " + \
        " ".join(f"{kind + ' um':>9} {'feed um':>8} {'seg um':>7} {'rep':>3}" for kind in kinds) + "  state"
    print(header)
    repeaters = {group: centre for group, centre in sound_groups.items()
                 if REPEATER_ROLE in groups[group] and groups[group][REPEATER_ROLE] not in used}
    direct_feeds = {}
    farthest_load = {kind: 0.0 for kind in kinds}
    feed_lengths = {kind: [] for kind in kinds}
    segment_lengths = {kind: [] for kind in kinds}
    repeater_counts = {kind: [] for kind in kinds}
    load_lengths = {kind: [] for kind in kinds}
    drivers = {kind: 0 for kind in kinds}
    for group in sorted(groups, key=lambda name: [int(v) for v in name.split("_")[1:]]):
        centre, span = places[group]
        columns = []
        driven = []
        for kind in kinds:
            if DRIVER_OF_KIND[kind] in groups[group] and groups[group][DRIVER_OF_KIND[kind]] not in used:
                drivers[kind] += 1
                driven.append(kind)
                found = nearest(centre, feeds[kind]) if centre and feeds[kind] else None
                if found is None:
                    faults.append(f"{group} {kind} driver has no net to feed it")
                    columns.append(f"{0.0:9.1f} {'-':>8} {'-':>7} {'-':>3}")
                    continue

                def direct(point, kind=kind):
                    if (point, kind) not in direct_feeds:
                        direct_feeds[point, kind] = nearest(point, feeds[kind])
                    return direct_feeds[point, kind]
                segment, count, net = repeated_feed(centre, {other: place for other, place in repeaters.items()
                                                             if other != group}, direct)
                feed_lengths[kind].append(found[0])
                segment_lengths[kind].append(segment)
                repeater_counts[kind].append(count)
                if segment > FEED_UM:
                    faults.append(f"{group} {kind} driver feed {found[0]:.1f} um from {found[1]}, and every path "
                                  f"through other groups has a segment of at least {segment:.1f} um, over "
                                  f"{FEED_UM:g} um")
                columns.append(f"{0.0:9.1f} {found[0]:8.1f} {segment:7.1f} {count:3d}")
                continue
            found = nearest(centre, free[kind]) if centre and free[kind] else None
            # A group with no free net of a kind at all counts as infinitely far.
            farthest_load[kind] = max(farthest_load[kind], found[0] if found else float("inf"))
            load_lengths[kind].append(found[0] if found else float("inf"))
            if found is None or found[0] > REACH_UM:
                faults.append(f"{group} has no free {kind} load within {REACH_UM:g} um and no {kind} driver"
                              + (f" (nearest {found[1]} at {found[0]:.1f} um)" if found else ""))
            columns.append((f"{found[0]:9.1f}" if found else f"{'-':>9}") + f" {'-':>8} {'-':>7} {'-':>3}")
        place = f"{centre[0]:8.1f} {centre[1]:8.1f} {span[0]:6.1f} x {span[1]:4.1f}" if centre else \
            f"{'-':>8} {'-':>8} {'-':>13}"
        print(f"{group:<12} {len(groups[group]):>5} {place} " + " ".join(columns)
              + f"  {states[group]}"
              + (f", driver in group: {', '.join(driven)}" if driven else ""))
    all_feeds = [length for kind in kinds for length in feed_lengths[kind]]
    all_segments = [length for kind in kinds for length in segment_lengths[kind]]
    all_counts = [count for kind in kinds for count in repeater_counts[kind]]

    # USED SPARES
    # The table's cells with their function, then for each used group the cells that had it as their
    # nearest group on the base and their farthest distance to the next complete group
    if args.used:
        print(f"spare_cells: {len(used)} spare cells in use in {len(used_groups)} "
              f"group{'' if len(used_groups) == 1 else 's'} ({args.used})")
        for instance, (group, master, function) in sorted(used.items()):
            print(f"spare_cells: used {instance} {master}: {function}")
        for group in sorted(used_groups, key=lambda name: [int(v) for v in name.split("_")[1:]]):
            count, farthest = next_group.get(group, (0, (0.0, None, None)))
            print(f"spare_cells: {group} {states[group]}, nearest group on the base of {count} cells"
                  + (f", the farthest {farthest[1]} {farthest[0]:.1f} um from the next complete group {farthest[2]}"
                     if count else "") + f" (at most {NEXT_GROUP_UM:g} um)")
    for note in notes:
        print(f"spare_cells: note: {note}")

    # VERDICT
    summary = (f"{len(complete)} of {len(groups)} groups complete"
               + (f" ({len(used)} cells in use in {len(used_groups)} group{'' if len(used_groups) == 1 else 's'}, "
                  f"cells whose group was used at most "
                  f"{worst_next[0]:.1f} um from the next complete group)" if args.used else "")
               + f", {spares} spare cells ({share:.2f}% of "
               f"{placed} placed cells), farthest cell {worst[0]:.1f} um from a complete group, farthest free load "
               + ", ".join(f"{kind} {farthest_load[kind]:.1f} um" for kind in kinds)
               + ", drivers " + ", ".join(f"{kind} {drivers[kind]}" for kind in kinds)
               + (f", direct feeds largest {max(all_feeds):.1f} um, median {statistics.median(all_feeds):.1f} um"
                  f", repeated feeds' longest segment {max(all_segments):.1f} um with at most {max(all_counts)} "
                  f"repeaters" if all_feeds else ", no feeds"))
    print(f"figure spare_groups {len(groups)}")
    print(f"figure spare_cells {spares}")
    print(f"figure spare_share_pct {share:.2f}")
    print(f"figure spare_farthest_cell_um {worst[0]:.1f}")
    print(f"figure spare_without_one_group_um {without_one[0]:.1f}")
    if args.used:
        print(f"figure spare_used_cells {len(used)}")
        print(f"figure spare_used_groups {len(used_groups)}")
        print(f"figure spare_next_group_farthest_um {worst_next[0]:.1f}")
    for kind in kinds:
        print(f"figure spare_farthest_free_{kind}_um {farthest_load[kind]:.1f}")
        if load_lengths[kind]:
            print(f"figure spare_free_{kind}_median_um {statistics.median(load_lengths[kind]):.1f}")
        print(f"figure spare_drivers_{kind} {drivers[kind]}")
        if feed_lengths[kind]:
            print(f"figure spare_feed_{kind}_largest_um {max(feed_lengths[kind]):.1f}")
            print(f"figure spare_feed_{kind}_median_um {statistics.median(feed_lengths[kind]):.1f}")
            print(f"figure spare_segment_{kind}_largest_um {max(segment_lengths[kind]):.1f}")
            print(f"figure spare_repeaters_{kind}_largest {max(repeater_counts[kind])}")
    if all_feeds:
        print(f"figure spare_feed_largest_um {max(all_feeds):.1f}")
        print(f"figure spare_feed_median_um {statistics.median(all_feeds):.1f}")
        print(f"figure spare_segment_largest_um {max(all_segments):.1f}")
        print(f"figure spare_segment_median_um {statistics.median(all_segments):.1f}")
        print(f"figure spare_repeaters_largest {max(all_counts)}")
    if faults:
        for fault in faults:
            print(f"spare_cells: {fault}")
        print(f"spare_cells: FAIL {len(faults)} faults: {summary}")
        return 1
    print(f"spare_cells: PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
