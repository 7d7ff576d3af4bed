import argparse
import random
import subprocess
import sys

from eco_netlist import Library, Netlist, box_output, constant_value, is_box, is_register, parse_function, register_key

# Every register, clock gate, macro input and output port of the two syntheses is compared as a function of the
# cut points (register, latch, clock gate, macro and pad outputs, and the ports). The pairs go into one miter
# whose outputs ABC's SAT sweep proves constant; random simulation shows the outputs that differ, and the rest
# are undecided. Both count as changed.


class Graph:
    def __init__(self):
        self.inputs = {}
        self.ands = []
        self.table = {}

    def input(self, key):
        if key not in self.inputs:
            self.inputs[key] = None
        return ('input', key)

    def finish_inputs(self):
        for index, key in enumerate(self.inputs):
            self.inputs[key] = 2 * (index + 1)

    def conjoin(self, left, right):
        if left == 0 or right == 0 or left == right ^ 1:
            return 0
        if left == 1:
            return right
        if right == 1 or left == right:
            return left
        if left < right:
            left, right = right, left
        key = (left, right)
        if key not in self.table:
            self.table[key] = 2 * (len(self.inputs) + len(self.ands) + 1)
            self.ands.append(key)
        return self.table[key]

    def disjoin(self, left, right):
        return self.conjoin(left ^ 1, right ^ 1) ^ 1

    def exclusive(self, left, right):
        return self.disjoin(self.conjoin(left, right ^ 1), self.conjoin(left ^ 1, right))


def box_key(library, name, master):
    return register_key(name) if is_register(library, master) else name


class Side:
    # One netlist's nets as literals of the shared graph.
    def __init__(self, tag, netlist, library, graph):
        self.tag = tag
        self.netlist = netlist
        self.library = library
        self.graph = graph
        self.driver = {}
        self.functions = {}
        for name, (master, pins) in netlist.instances.items():
            box = is_box(library, master)
            for pin, net in pins.items():
                if box and box_output(library, master, pin):
                    self.driver[net] = ('box', '%s/%s' % (box_key(library, name, master), pin))
                elif not box and library.cells[master]['pins'].get(pin, {}).get('direction') == 'output':
                    self.driver[net] = ('cell', name, pin)
        for port in netlist.inputs:
            self.driver.setdefault(port, ('box', 'port:' + port))
        self.literals = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            text = self.library.cells[master]['pins'][pin]['function']
            if text is None:
                raise ValueError('no function for %s/%s' % (master, pin))
            self.functions[key] = parse_function(text)
        return self.functions[key]

    def literal(self, net):
        # Iterative depth-first walk, since cones run thousands of gates deep.
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.literals:
                stack.pop()
                continue
            value = constant_value(current)
            if value is not None:
                self.literals[current] = value
                stack.pop()
                continue
            if current in self.netlist.assigns and current not in self.driver:
                source = self.netlist.assigns[current]
                if source in self.literals:
                    self.literals[current] = self.literals[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.literals[current] = self.graph.inputs_literal('undriven:%s:%s' % (self.tag, current))
                stack.pop()
                continue
            if driver[0] == 'box':
                self.literals[current] = self.graph.inputs_literal(driver[1])
                stack.pop()
                continue
            master, pins = self.netlist.instances[driver[1]]
            missing = [pins[pin] for pin in self.pins_of(self.function(master, driver[2]))
                       if pins.get(pin) is not None and pins[pin] not in self.literals]
            if missing:
                stack.extend(missing)
                continue
            self.literals[current] = self.evaluate(self.function(master, driver[2]), pins)
            stack.pop()
        return self.literals[net]

    def pins_of(self, tree):
        if tree[0] == 'pin':
            return [tree[1]]
        if tree[0] == 'const':
            return []
        return [pin for child in tree[1:] for pin in self.pins_of(child)]

    def evaluate(self, tree, pins):
        kind = tree[0]
        if kind == 'pin':
            net = pins.get(tree[1])
            return 0 if net is None else self.literals[net]
        if kind == 'const':
            return tree[1]
        if kind == 'not':
            return self.evaluate(tree[1], pins) ^ 1
        left = self.evaluate(tree[1], pins)
        right = self.evaluate(tree[2], pins)
        if kind == 'and':
            return self.graph.conjoin(left, right)
        if kind == 'or':
            return self.graph.disjoin(left, right)
        return self.graph.exclusive(left, right)

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.netlist.instances.items():
            if not is_box(self.library, master):
                continue
            for pin, net in pins.items():
                if not box_output(self.library, master, pin):
                    points['%s/%s' % (box_key(self.library, name, master), pin)] = net
        for port in self.netlist.outputs:
            points['port:' + port] = port
        return points


class SharedGraph(Graph):
    # Inputs are numbered as they appear, before the first AND, so the walk runs twice: once to find them
    # and once to build.
    def __init__(self, keys):
        super().__init__()
        for key in keys:
            self.inputs[key] = None
        self.finish_inputs()

    def inputs_literal(self, key):
        return self.inputs[key]


class KeyCollector:
    def __init__(self):
        self.keys = {}

    def inputs_literal(self, key):
        self.keys[key] = None
        return 2

    def conjoin(self, left, right):
        return 2

    def disjoin(self, left, right):
        return 2

    def exclusive(self, left, right):
        return 2


def write_aiger(path, graph, outputs):
    def encode(number):
        data = bytearray()
        while number >= 0x80:
            data.append((number & 0x7f) | 0x80)
            number >>= 7
        data.append(number)
        return bytes(data)

    inputs = len(graph.inputs)
    with open(path, 'wb') as file:
        file.write(('aig %d %d 0 %d %d\n' % (inputs + len(graph.ands), inputs, len(outputs), len(graph.ands))).encode())
        for literal in outputs:
            file.write(('%d\n' % literal).encode())
        for index, (left, right) in enumerate(graph.ands):
            target = 2 * (inputs + index + 1)
            file.write(encode(target - left))
            file.write(encode(left - right))


def read_aiger_outputs(path):
    with open(path, 'rb') as file:
        header = file.readline().split()
        if header[0] != b'aig':
            raise ValueError('not a binary AIGER file: ' + path)
        latches, outputs = int(header[3]), int(header[4])
        for _ in range(latches):
            file.readline()
        return [int(file.readline()) for _ in range(outputs)]


def simulate(graph, outputs, rounds, width):
    # Bit-parallel random simulation of the miter, returning the outputs that ever read 1.
    generator = random.Random(1)
    mask = (1 << width) - 1
    seen = set()
    inputs = len(graph.inputs)
    for _ in range(rounds):
        values = [0] * (inputs + len(graph.ands) + 1)
        for index in range(inputs):
            values[index + 1] = generator.getrandbits(width)
        for index, (left, right) in enumerate(graph.ands):
            a = values[left >> 1] ^ (mask if left & 1 else 0)
            b = values[right >> 1] ^ (mask if right & 1 else 0)
            values[inputs + index + 1] = a & b
        for position, literal in enumerate(outputs):
            value = values[literal >> 1] ^ (mask if literal & 1 else 0)
            if value:
                seen.add(position)
    return seen


def simulate_values(graph, width):
    # One round of random simulation, returning every variable's value.
    generator = random.Random(2)
    mask = (1 << width) - 1
    inputs = len(graph.inputs)
    values = [0] * (inputs + len(graph.ands) + 1)
    for index in range(inputs):
        values[index + 1] = generator.getrandbits(width)
    for index, (left, right) in enumerate(graph.ands):
        a = values[left >> 1] ^ (mask if left & 1 else 0)
        b = values[right >> 1] ^ (mask if right & 1 else 0)
        values[inputs + index + 1] = a & b
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lib', required=True)
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--work', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--abc', default='yosys-abc')
    arguments = parser.parse_args()

    library = Library(arguments.lib)
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)

    # INPUTS OF THE MITER
    collector = KeyCollector()
    sides = {}
    for tag, netlist in (('old', old), ('new', new)):
        side = Side(tag, netlist, library, collector)
        for key, net in side.endpoints().items():
            side.literal(net)
        sides[tag] = side
    graph = SharedGraph(sorted(collector.keys))

    # ENDPOINT PAIRS
    old_side = Side('old', old, library, graph)
    new_side = Side('new', new, library, graph)
    old_points = old_side.endpoints()
    new_points = new_side.endpoints()
    common = sorted(set(old_points) & set(new_points))
    outputs = []
    for key in common:
        outputs.append(graph.exclusive(old_side.literal(old_points[key]), new_side.literal(new_points[key])))
    miter = arguments.work + '/miter.aig'
    swept = arguments.work + '/swept.aig'
    write_aiger(miter, graph, outputs)
    print('miter: %d inputs, %d and gates, %d pairs' % (len(graph.inputs), len(graph.ands), len(outputs)))

    # PROOF AND SIMULATION
    script = 'read %s; strash; dc2; fraig -C 20000; write_aiger %s' % (miter, swept)
    result = subprocess.run([arguments.abc, '-c', script], capture_output=True, text=True)
    open(arguments.work + '/abc.log', 'w').write(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit('eco_changes: ABC failed, see %s/abc.log' % arguments.work)
    proven = read_aiger_outputs(swept)
    if len(proven) != len(outputs):
        sys.exit('eco_changes: ABC returned %d outputs for %d pairs' % (len(proven), len(outputs)))
    differing = simulate(graph, outputs, 4, 1024)

    changed = []
    for position, key in enumerate(common):
        if proven[position] == 0:
            if position in differing:
                sys.exit('eco_changes: %s proven equal but simulated different' % key)
            continue
        changed.append((key, 'differs' if position in differing else 'undecided'))
    for key in sorted(set(new_points) - set(old_points)):
        changed.append((key, 'new'))
    removed = sorted(set(old_points) - set(new_points))

    with open(arguments.out, 'w') as file:
        for key, reason in changed:
            file.write('changed %s %s\n' % (key, reason))
        for key in removed:
            file.write('removed %s\n' % key)
    counts = {}
    for key, reason in changed:
        counts[reason] = counts.get(reason, 0) + 1
    print('pairs %d, proven equal %d, %s, removed %d' % (
        len(common), len(common) - sum(counts.get(reason, 0) for reason in ('differs', 'undecided')),
        ', '.join('%s %d' % item for item in sorted(counts.items())), len(removed)))


if __name__ == '__main__':
    main()
