#!/usr/bin/env python3
import argparse
import re
import sys

from eco_netlist import Netlist

# FUNCTIONS
# Each function's cells in order of preference, with the operand of each input pin (a number is the operand's
# position, 'high' and 'low' a tie of the group). A cell of the second kind stands in only where it is nearer.
# The multiplexer makes x or y as x ? x : y, and x and not s as s ? 0 : x.
FUNCTIONS = {
    'nor': [('sg13g2_nor2_1', {'A': 0, 'B': 1}), ('sg13g2_a21oi_1', {'A1': 0, 'A2': 0, 'B1': 1})],
    'nand': [('sg13g2_nand2_1', {'A': 0, 'B': 1})],
    'or': [('sg13g2_mux2_1', {'S': 0, 'A0': 1, 'A1': 0})],
    'andnot': [('sg13g2_mux2_1', {'S': 1, 'A0': 0, 'A1': 'low'})],
    'aoi21': [('sg13g2_a21oi_1', {'A1': 0, 'A2': 1, 'B1': 2})],
    'inv': [('sg13g2_inv_1', {'A': 0})],
}
OPERANDS = {'nor': 2, 'nand': 2, 'or': 2, 'andnot': 2, 'aoi21': 3, 'inv': 1}
OUTPUT = {'sg13g2_mux2_1': 'X'}
SUBSTITUTE_PENALTY = 100.0
# A group not yet in use costs half the lattice's pitch, so that the change takes few groups and leaves the
# others complete.
NEW_GROUP_COST = 125.0
TIE_FANOUT = 8
SPARE = re.compile(r'(spare_\d+_\d+)_(\w+)$')
TIE_NET = re.compile(r'(spare_\d+_\d+)_input_(high|low)_\d+_net$')


def fail(message):
    sys.exit('eco_spares: ' + message)


# CHANGE
def read_change(path):
    gates, loads, revisions = [], [], []
    for number, raw in enumerate(open(path), 1):
        line = raw.split('#', 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == 'load' and len(words) == 3:
            loads.append((words[1], words[2]))
            continue
        if words[0] == 'revision' and len(words) == 3 and words[2] in ('high', 'low'):
            revisions.append((int(words[1]), words[2]))
            continue
        match = re.match(r'(\w+)\s*=\s*(\w+)\((.*)\)$', line)
        if not match or match.group(2) not in FUNCTIONS:
            fail(f'{path}:{number}: line not understood: {line}')
        operands = [word.strip() for word in match.group(3).split(',')]
        if len(operands) != OPERANDS[match.group(2)]:
            fail(f'{path}:{number}: {match.group(2)} takes {OPERANDS[match.group(2)]} operands')
        gates.append((match.group(1), match.group(2), operands))
    return gates, loads, revisions


# PLACES
def read_places(path):
    places, masters = {}, {}
    inside = False
    for line in open(path):
        if line.startswith('COMPONENTS'):
            inside = True
        elif line.startswith('END COMPONENTS'):
            break
        elif inside:
            match = re.match(r'\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
            if match:
                name = match.group(1).replace('\\', '')
                places[name] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
                masters[name] = match.group(2)
    if not places:
        fail(f'no components read from {path}')
    return places, masters


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--change', required=True)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--tcl', required=True)
    parser.add_argument('--table', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    gates, loads, revisions = read_change(args.change)
    places, masters = read_places(args.def_path)
    netlist = Netlist(args.netlist)
    pins_of_net = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            pins_of_net.setdefault(net, []).append((name, pin))

    def net_of(reference):
        name, _, pin = reference.rpartition('/')
        if name not in netlist.instances:
            fail(f'no instance {name} in the start netlist')
        net = netlist.instances[name][1].get(pin)
        if net is None:
            fail(f'no net on {reference} in the start netlist')
        return net

    # FREE SPARES
    # A spare is free while each input is on a tie net of its group and its output drives nothing.
    groups = {}
    for name, master in masters.items():
        match = SPARE.match(name)
        if not match or name not in netlist.instances:
            continue
        group, role = match.groups()
        cell_pins = netlist.instances[name][1]
        output = OUTPUT.get(master, 'Y')
        free = output not in cell_pins or len(pins_of_net.get(cell_pins[output], [])) == 1
        inputs = [net for pin, net in cell_pins.items() if pin != output]
        free = free and bool(inputs) and all(TIE_NET.match(net) for net in inputs)
        groups.setdefault(group, []).append((role, name, master, free))
    if not groups:
        fail('no spare groups in the start layout')
    tie_loads = {}
    for net, pins in pins_of_net.items():
        if TIE_NET.match(net):
            tie_loads[net] = len(pins) - 1

    # ANCHORS
    # Each gate starts at the mean place of the existing pins it touches, and then moves to the mean of all its
    # ends, the other gates' anchors included, for a fixed number of rounds.
    made = {gate[0] for gate in gates}
    ends = {gate[0]: [] for gate in gates}
    links = {gate[0]: [] for gate in gates}
    for name, function, operands in gates:
        for operand in operands:
            if operand in made:
                links[name].append(operand)
                links[operand].append(name)
            else:
                ends[name].append(places[operand.rpartition('/')[0]])
    for pin, net in loads:
        if net not in made:
            fail(f'load {pin} names {net}, which no gate makes')
        ends[net].append(places[pin.rpartition('/')[0]])
    everything = [point for points in ends.values() for point in points]
    centre = (sum(p[0] for p in everything) / len(everything), sum(p[1] for p in everything) / len(everything))
    anchors = {}
    for name in ends:
        points = ends[name] or [centre]
        anchors[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for _ in range(50):
        moved = {}
        for name in ends:
            points = ends[name] + [anchors[other] for other in links[name]]
            moved[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        anchors = moved

    # MAPPING
    taken = set()
    used_groups = set()
    chosen = {}
    for name, function, operands in gates:
        best = None
        for rank, (master, pin_map) in enumerate(FUNCTIONS[function]):
            for group in sorted(groups):
                for role, cell, cell_master, free in sorted(groups[group]):
                    if cell_master != master or not free or cell in taken:
                        continue
                    score = distance(places[cell], anchors[name]) + rank * SUBSTITUTE_PENALTY
                    if group not in used_groups:
                        score += NEW_GROUP_COST
                    if best is None or score < best[0]:
                        best = (score, cell, master, pin_map, group)
        if best is None:
            fail(f'no free spare cell for {name} = {function}')
        _, cell, master, pin_map, group = best
        taken.add(cell)
        used_groups.add(group)
        chosen[name] = (cell, master, pin_map, group, function, operands)

    # TIES
    # A constant input takes the group's input tie of that value with the most room after the change.
    def tie_net(group, value):
        candidates = sorted((net for net in tie_loads if net.startswith(group + '_input_' + value + '_')),
                            key=lambda net: (tie_loads[net], net))
        if not candidates:
            fail(f'group {group} has no {value} input tie')
        net = candidates[0]
        if tie_loads[net] + 1 > TIE_FANOUT:
            fail(f'{net} would drive more than {TIE_FANOUT} inputs')
        tie_loads[net] += 1
        return net

    for cell, master, pin_map, group, function, operands in chosen.values():
        for net in netlist.instances[cell][1].values():
            if net in tie_loads:
                tie_loads[net] -= 1

    # EDITS
    # Nets of existing pins are read before any edit, so every operand names the start's net.
    tcl = ['# generated by flow/eco_spares.py from ' + args.change]
    table = ['# generated by flow/eco_spares.py from ' + args.change + ' on the start layout',
             '# instance\tmaster\tgroup\tfunction']
    report = []
    touched_nets = set()
    for name, function, operands in gates:
        cell, master, pin_map, group, _, _ = chosen[name]
        tcl.append(f'eco_net {name}')
        tcl.append(f'eco_free {cell}')
        operand_nets = []
        for operand in operands:
            if operand in made:
                operand_nets.append(('made', operand))
            else:
                operand_nets.append(('start', net_of(operand)))
        for pin, source in sorted(pin_map.items()):
            if source in ('high', 'low'):
                net = tie_net(group, source)
                tcl.append(f'eco_connect {cell} {pin} start {net}')
                touched_nets.add(net)
            else:
                kind, net = operand_nets[source]
                tcl.append(f'eco_connect {cell} {pin} {kind} {net}')
                touched_nets.add(net)
        tcl.append(f'eco_connect {cell} {OUTPUT.get(master, "Y")} made {name}')
        touched_nets.add(name)
        text = f'{name} = {function}({", ".join(operands)})'
        table.append(f'{cell}\t{master}\t{group}\t{text}')
        report.append(f'spare {cell} {master} {group} {places[cell][0]:.2f} {places[cell][1]:.2f} '
                      f'anchor {anchors[name][0]:.1f} {anchors[name][1]:.1f} '
                      f'distance {distance(places[cell], anchors[name]):.1f} {name}')
    for pin, net in loads:
        name, _, pin_name = pin.rpartition('/')
        old = net_of(pin)
        tcl.append(f'eco_move {name} {pin_name} made {net}')
        touched_nets.update((old, net))
        report.append(f'load {pin} from {old} to {net}')

    # REVISION CELLS
    for bit, value in revisions:
        base = f'u_core.u_register_file.u_revision.u_bit{bit}'
        high, low = base + '.u_high', base + '.u_low'
        driver, partner = (low, high) if value == 'high' else (high, low)
        driver_pin = 'L_LO' if driver == low else 'L_HI'
        partner_pin = 'L_HI' if partner == high else 'L_LO'
        old = net_of(driver + '/' + driver_pin)
        bit_loads = [(inst, pin) for inst, pin in pins_of_net.get(old, []) if inst != driver]
        if not bit_loads:
            fail(f'revision bit {bit}: {driver} drives nothing, so the bit is not {1 - (value == "high")} now')
        new = net_of(partner + '/' + partner_pin)
        if len(pins_of_net.get(new, [])) != 1:
            fail(f'revision bit {bit}: {partner} already drives a load')
        for inst, pin in bit_loads:
            tcl.append(f'eco_move {inst} {pin} start {new}')
            report.append(f'revision bit {bit} {inst}/{pin} from {driver} ({old}) to {partner} ({new}) '
                          f'{distance(places[partner], places[inst]):.1f} um')
        tcl.append(f'eco_keep_net start {new}')
        touched_nets.update((old, new))

    report.append(f'figure spare_cells_used {len(chosen)}')
    report.append(f'figure spare_groups_used {len({entry[3] for entry in chosen.values()})}')
    report.append(f'figure loads_moved {len(loads)}')
    report.append(f'figure revision_bits_moved {len(revisions)}')
    open(args.tcl, 'w').write('\n'.join(tcl) + '\n')
    open(args.table, 'w').write('\n'.join(table) + '\n')
    open(args.report, 'w').write('\n'.join(report) + '\n')
    print('\n'.join(report))


if __name__ == '__main__':
    main()
