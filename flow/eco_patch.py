import argparse
import re
import sys

from eco_netlist import Library, Netlist, box_output, constant_value, is_box, is_register, register_key

# The patch is the fan-in cone of each changed endpoint in the patched synthesis, cut at registers, latches,
# clock gates, macros, pads and ports. Its cells and nets take new names with the prefix; its new registers
# keep their synthesis names, as the equivalence checks pair registers by name. A cone's leaf is given as the
# instance and pin that drive it, found in the layout by name.
SCAN_TWIN = {
    'sg13g2_dfrbpq_1': 'sg13g2_sdfrbpq_1', 'sg13g2_dfrbpq_2': 'sg13g2_sdfrbpq_2',
    'sg13g2_dfrbp_1': 'sg13g2_sdfrbp_1', 'sg13g2_dfrbp_2': 'sg13g2_sdfrbp_2',
}


def tcl_word(text):
    return '{%s}' % text


# The layout's reader keeps a name's brackets escaped.
def layout_form(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lib', required=True)
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--changes', required=True)
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--layout', help='netlist of the start layout, whose logic the patch reuses where equal')
    parser.add_argument('--work', help='folder for the reuse proof')
    arguments = parser.parse_args()

    library = Library(arguments.lib)
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    prefix = arguments.prefix

    # NAMES IN THE LAYOUT
    # Registers keep their names through the layout, but a register's kind suffix follows the synthesis.
    old_registers = {}
    for name, (master, _) in old.instances.items():
        if is_register(library, master):
            old_registers[register_key(name)] = name
    layout_name = {}
    new_registers = []
    for name, (master, _) in new.instances.items():
        if is_box(library, master):
            if is_register(library, master):
                key = register_key(name)
                if key in old_registers:
                    layout_name[name] = layout_form(old_registers[key])
                else:
                    layout_name[name] = layout_form(name)
                    new_registers.append(name)
            elif name in old.instances:
                layout_name[name] = layout_form(name)
            else:
                sys.exit('eco_patch: new cut cell %s (%s) is not a register' % (name, master))

    # ENDPOINTS
    endpoints = []
    key_to_new = {}
    for name, (master, _) in new.instances.items():
        if is_box(library, master):
            key_to_new[register_key(name) if is_register(library, master) else name] = name
    for line in open(arguments.changes):
        words = line.split()
        if not words or words[0] == 'removed':
            if words:
                sys.exit('eco_patch: endpoint %s is gone from the patched synthesis' % words[1])
            continue
        if words[0] != 'changed':
            sys.exit('eco_patch: line not parsed: ' + line.strip())
        key, pin = words[1].rsplit('/', 1)
        if key.startswith('port:'):
            sys.exit('eco_patch: output port %s changed; ports are not patched' % key)
        endpoints.append((key_to_new[key], pin))

    # DRIVERS IN THE PATCHED NETLIST
    driver = {}
    for name, (master, pins) in new.instances.items():
        box = is_box(library, master)
        for pin, net in pins.items():
            if box:
                if box_output(library, master, pin):
                    driver[net] = (name, pin)
            elif library.cells[master]['pins'].get(pin, {}).get('direction') == 'output':
                driver[net] = (name, pin)
    for port in new.inputs:
        driver.setdefault(port, ('port', port))

    def resolve(net):
        while net in new.assigns and net not in driver:
            net = new.assigns[net]
        return net

    def is_buffer(name):
        return new.instances[name][0].startswith('sg13g2_buf_')

    # SIBLINGS
    # A new register's clock and reset come from the layout's nets of the existing registers that share its
    # clock or reset net in the patched synthesis, rather than from a copy of their cone.
    def source_of(net):
        net = resolve(net)
        while True:
            source = driver.get(net)
            if source is None or source[0] == 'port' or not is_buffer(source[0]):
                return net
            net = resolve(new.instances[source[0]][1]['A'])

    sharing = {}
    for name, (master, pins) in new.instances.items():
        if is_register(library, master) and name not in new_registers:
            for pin in ('CLK', 'RESET_B'):
                if pin in pins:
                    sharing.setdefault((pin, source_of(pins[pin])), []).append(layout_name[name])
    siblings = {}
    for name in new_registers:
        pins = new.instances[name][1]
        for pin in ('CLK', 'RESET_B'):
            if pin in pins and (pin, source_of(pins[pin])) in sharing:
                siblings[(name, pin)] = sorted(sharing[(pin, source_of(pins[pin]))])

    # REUSE
    # A cone net whose function a net of the start layout already has, proven by ABC, is taken from the layout
    # instead of being copied.
    reused = {}
    if arguments.layout:
        reused = find_reuse(library, new, arguments.layout, arguments.work, endpoints, driver, resolve, siblings)

    # CONES
    cells = {}
    order = []
    stack = [(name, pin) for name, pin in endpoints if (name, pin) not in siblings]
    visited = set()
    while stack:
        name, pin = stack.pop()
        net = resolve(new.instances[name][1][pin])
        if constant_value(net) is not None or net in visited:
            continue
        visited.add(net)
        if net in reused:
            continue
        source = driver.get(net)
        if source is None or source[0] == 'port':
            continue
        source_name = source[0]
        master, pins = new.instances[source_name]
        if is_box(library, master):
            continue
        if source_name not in cells:
            cells[source_name] = master
            order.append(source_name)
            for input_pin in library.inputs(master):
                if input_pin in pins:
                    stack.append((source_name, input_pin))

    # A leaf reached through synthesis buffers is taken at the buffers' source, since the layout rebuilt
    # those buffers as its own trees.
    def leaf_of(net):
        source = driver.get(resolve(net))
        if source is None or source[0] == 'port':
            return None
        if is_box(library, new.instances[source[0]][0]):
            return source
        if is_buffer(source[0]) and all_leaf_buffer(source[0]):
            return leaf_of(new.instances[source[0]][1]['A'])
        return None

    def all_leaf_buffer(name):
        net = resolve(new.instances[name][1]['A'])
        source = driver.get(net)
        while source is not None and source[0] != 'port':
            master = new.instances[source[0]][0]
            if is_box(library, master):
                return True
            if not is_buffer(source[0]):
                return False
            source = driver.get(resolve(new.instances[source[0]][1]['A']))
        return False

    # Buffers whose source is a leaf drop out of the patch.
    for name in list(order):
        if is_buffer(name) and all_leaf_buffer(name):
            del cells[name]
    order = [name for name in order if name in cells]

    # NAMES
    cell_names = {name: '%scell_%d' % (prefix, index) for index, name in enumerate(order)}
    net_names = {}

    def patch_net(net):
        if net not in net_names:
            net_names[net] = '%snet_%d' % (prefix, len(net_names))
        return net_names[net]

    # CONNECTIONS
    # Each load pin is connected to a patch net, a leaf (driver instance and pin in the layout) or a constant.
    created = []
    loads = []
    ties = 0
    inverters = {}

    def connect(instance, pin, net, kind):
        nonlocal ties
        net = resolve(net)
        value = constant_value(net)
        if value is not None:
            loads.append(('const', instance, pin, str(value), kind))
            ties += 1
            return
        if net in reused:
            name, driver_pin, inverted = reused[net]
            if not inverted:
                loads.append(('leaf', instance, pin, '%s %s' % (tcl_word(name), driver_pin), kind))
                return
            # A complement takes an inverter of its own, shared by the net's loads.
            if net not in inverters:
                inverters[net] = '%sinverter_%d' % (prefix, len(inverters))
                created.append((inverters[net], 'sg13g2_inv_1'))
                loads.append(('leaf', inverters[net], 'A', '%s %s' % (tcl_word(name), driver_pin), 'cell'))
                loads.append(('drive', inverters[net], 'Y', patch_net(net), 'cell'))
            loads.append(('net', instance, pin, patch_net(net), kind))
            return
        leaf = leaf_of(net)
        if leaf is not None:
            if leaf[0] not in layout_name and leaf[0] not in new_registers:
                sys.exit('eco_patch: leaf %s/%s has no layout instance' % leaf)
            loads.append(('leaf', instance, pin, '%s %s' % (tcl_word(layout_name[leaf[0]]), leaf[1]), kind))
            return
        source = driver.get(net)
        if source is not None and source[0] == 'port':
            sys.exit('eco_patch: a cone reaches port %s without its pad' % net)
        if source is None:
            sys.exit('eco_patch: net %s has no driver in the patched synthesis' % net)
        loads.append(('net', instance, pin, patch_net(net), kind))

    for name in order:
        master, pins = new.instances[name]
        created.append((cell_names[name], master))
        for pin in library.inputs(master):
            if pin in pins:
                connect(cell_names[name], pin, pins[pin], 'cell')
        for pin in library.outputs(master):
            if pin in pins:
                loads.append(('drive', cell_names[name], pin, patch_net(resolve(pins[pin])), 'cell'))

    registers = []
    for name in new_registers:
        master, pins = new.instances[name]
        if master not in SCAN_TWIN:
            sys.exit('eco_patch: new register %s is a %s, which has no scan twin' % (name, master))
        registers.append((layout_name[name], SCAN_TWIN[master]))
    for name, pin in endpoints:
        master, pins = new.instances[name]
        if (name, pin) in siblings:
            loads.append(('sibling', layout_name[name], pin, ' '.join(tcl_word(other) for other in siblings[(name, pin)]),
                          'clock' if pin == 'CLK' else 'reset'))
        else:
            connect(layout_name[name], pin, pins[pin], 'endpoint')

    # Outputs of new registers that feed the patch.
    for name in new_registers:
        q_net = resolve(new.instances[name][1]['Q'])
        if q_net in net_names:
            loads.append(('drive', layout_name[name], 'Q', net_names[q_net], 'register'))

    # PATCH FILE
    with open(arguments.out, 'w') as file:
        file.write('set patch_cells {\n')
        for name, master in created:
            file.write('  {%s %s}\n' % (name, master))
        file.write('}\nset patch_registers {\n')
        for name, master in registers:
            file.write('  {%s %s}\n' % (tcl_word(name), master))
        file.write('}\nset patch_nets {\n')
        for net in net_names.values():
            file.write('  %s\n' % net)
        file.write('}\nset patch_pins {\n')
        for kind, instance, pin, target, role in loads:
            file.write('  {%s %s %s {%s} %s}\n' % (kind, tcl_word(instance), pin, target, role))
        file.write('}\n')

    masters = {}
    for _, master in created:
        masters[master] = masters.get(master, 0) + 1
    with open(arguments.report, 'w') as file:
        file.write('figure patch_endpoints %d\n' % len(endpoints))
        file.write('figure patch_cells %d\n' % len(created))
        file.write('figure patch_registers %d\n' % len(registers))
        file.write('figure patch_nets %d\n' % len(net_names))
        file.write('figure patch_constants %d\n' % ties)
        file.write('figure patch_leaf_pins %d\n' % sum(1 for load in loads if load[0] == 'leaf'))
        file.write('figure patch_sibling_pins %d\n' % sum(1 for load in loads if load[0] == 'sibling'))
        file.write('figure patch_reused_nets %d\n' % len(set(net for net in reused)))
        for master, count in sorted(masters.items()):
            file.write('cells %s %d\n' % (master, count))
    print(open(arguments.report).read(), end='')


def find_reuse(library, new, layout_path, work, endpoints, driver, resolve, siblings):
    import subprocess
    from eco_changes import Side, SharedGraph, KeyCollector, write_aiger, read_aiger_outputs, simulate_values
    layout = Netlist(layout_path)

    # Nets of the patched cones, found as in the cone walk but without stopping.
    cone_nets = []
    seen = set()
    stack = [new.instances[name][1][pin] for name, pin in endpoints if (name, pin) not in siblings]
    while stack:
        net = resolve(stack.pop())
        if net in seen or constant_value(net) is not None:
            continue
        seen.add(net)
        source = driver.get(net)
        if source is None or source[0] == 'port' or is_box(library, new.instances[source[0]][0]):
            continue
        cone_nets.append(net)
        master, pins = new.instances[source[0]]
        for pin in library.inputs(master):
            if pin in pins:
                stack.append(pins[pin])

    # Layout nets driven by logic, with the cells that drive them.
    layout_driver = {}
    for name, (master, pins) in layout.instances.items():
        if is_box(library, master) or master not in library.cells:
            continue
        for pin, net in pins.items():
            if library.cells[master]['pins'].get(pin, {}).get('direction') == 'output':
                layout_driver[net] = (name, pin)

    collector = KeyCollector()
    for tag, netlist, nets in (('new', new, cone_nets), ('layout', layout, list(layout_driver))):
        side = Side(tag, netlist, library, collector)
        for net in nets:
            side.literal(net)
    graph = SharedGraph(sorted(collector.keys))
    new_side = Side('new', new, library, graph)
    layout_side = Side('layout', layout, library, graph)
    new_literals = {net: new_side.literal(net) for net in cone_nets}
    layout_literals = {net: layout_side.literal(net) for net in layout_driver}

    # Candidates by random simulation, then one ABC proof of all pairs.
    values = simulate_values(graph, 256)
    def signature(literal):
        value = values[literal >> 1]
        return value ^ ((1 << 256) - 1) if literal & 1 else value
    by_signature = {}
    for net, literal in layout_literals.items():
        if literal > 1:
            by_signature.setdefault(signature(literal), []).append(net)
    pairs = []
    for net, literal in new_literals.items():
        if literal <= 1:
            continue
        # Equal nets first, then complements, each preferring a net driven by logic rather than by a repeater,
        # so the leaf takes the root of its tree.
        for inverted in (0, 1):
            candidates = by_signature.get(signature(literal ^ inverted), [])
            candidates = sorted(candidates, key=lambda other: layout.instances[layout_driver[other][0]][0].startswith(
                ('sg13g2_buf_', 'sg13g2_inv_', 'sg13g2_dlygate')))
            for other in candidates[:3]:
                pairs.append((net, other, inverted, graph.exclusive(literal ^ inverted, layout_literals[other])))
    if not pairs:
        return {}
    miter = work + '/reuse_miter.aig'
    swept = work + '/reuse_swept.aig'
    write_aiger(miter, graph, [pair[3] for pair in pairs])
    script = 'read %s; strash; dc2; fraig -C 20000; write_aiger %s' % (miter, swept)
    result = subprocess.run(['yosys-abc', '-c', script], capture_output=True, text=True)
    open(work + '/reuse_abc.log', 'w').write(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit('eco_patch: ABC failed on the reuse proof')
    proven = read_aiger_outputs(swept)
    reused = {}
    for (net, other, inverted, _), literal in zip(pairs, proven):
        if literal == 0 and net not in reused:
            reused[net] = (layout_form(layout_driver[other][0]), layout_driver[other][1], inverted)
    return reused


if __name__ == '__main__':
    main()
