import re

# CELL LIBRARY
# Pin directions, output functions and sequential marks of the standard cells, from their Liberty.
class Library:
    def __init__(self, path):
        self.cells = {}
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        for line in open(path):
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)
            if match:
                cell = {'pins': {}, 'sequential': False}
                self.cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)
                if match and pin is None:
                    pin = {'direction': None, 'function': None}
                    cell['pins'][match.group(1)] = pin
                    pin_depth = depth
                elif re.match(r'(ff|latch|statetable)\s*\(', text) or text.startswith('clock_gating_integrated_cell'):
                    cell['sequential'] = True
                elif pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match:
                        pin['direction'] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match:
                        pin['function'] = match.group(1)
            depth += text.count('{') - text.count('}')
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
                pin = None

    def outputs(self, master):
        return [name for name, pin in self.cells[master]['pins'].items() if pin['direction'] == 'output']

    def inputs(self, master):
        return [name for name, pin in self.cells[master]['pins'].items() if pin['direction'] == 'input']


# CUT POINTS
# Registers, latches, clock gates, macros and pads stop every cone.
def is_macro(master):
    return master.startswith('RM_IHPSG13') or master.startswith('bondpad')


def is_pad(master):
    return master.startswith('sg13g2_IOPad')


def is_box(library, master):
    if is_macro(master) or is_pad(master):
        return True
    return master not in library.cells or library.cells[master]['sequential']


def is_register(library, master):
    return master in library.cells and library.cells[master]['sequential'] and 'Q' in library.cells[master]['pins'] \
        and 'gcp' not in master


def box_output(library, master, pin):
    base = pin.split('[')[0]
    if is_macro(master):
        return 'DOUT' in base
    if is_pad(master):
        return base in ('p2c', 'pad')
    if master in library.cells and base in library.cells[master]['pins']:
        return library.cells[master]['pins'][base]['direction'] != 'input'
    return False


# Register names carry the synthesis's cell kind ($_DFFE_PP0P_), which a new enable changes.
def register_key(name):
    return re.sub(r'\$_[A-Z0-9_]+_$', '', name)


# BOOLEAN FUNCTIONS
def parse_function(text):
    tokens = re.findall(r'[A-Za-z_][\w]*|[!()*+^01\']', text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == '!':
            return ('not', primary())
        if token == '(':
            node = expression()
            take()
        elif token in ('0', '1'):
            node = ('const', int(token))
        else:
            node = ('pin', token)
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def conjunction():
        node = primary()
        while peek() in ('*', '^') or (peek() is not None and peek() not in ('+', ')')):
            if peek() == '^':
                take()
                node = ('xor', node, primary())
            else:
                if peek() == '*':
                    take()
                node = ('and', node, primary())
        return node

    def expression():
        node = conjunction()
        while peek() == '+':
            take()
            node = ('or', node, conjunction())
        return node

    tree = expression()
    if position[0] != len(tokens):
        raise ValueError('function not parsed: ' + text)
    return tree


# NETLIST
# A flat gate-level Verilog module as the synthesis and the layout tool write it.
def net_name(token):
    token = token.strip()
    if token.startswith('\\'):
        token = token[1:]
    return token.replace(' ', '')


def split_connection(text):
    text = text.strip()
    if text.startswith('{'):
        parts = re.findall(r'\\\S+\s|[^\s,{}]+', text[1:-1])
        return [net_name(part) for part in parts if part.strip() not in ('', ',')]
    if text == '':
        return []
    return [net_name(text)]


def constant_value(net):
    match = re.match(r"^1'[bh]([01])$", net)
    return int(match.group(1)) if match else None


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.assigns = {}
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        body = text[text.index(');', text.index('module')) + 2:]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ('input', 'output'):
                self.ports(words[0], words[1])
            elif words[0] in ('wire', 'endmodule'):
                continue
            elif words[0] == 'assign':
                left, right = words[1].split('=', 1)
                self.assigns[net_name(left)] = net_name(right)
            else:
                self.instance(statement)

    @staticmethod
    def statements(body):
        statement = []
        for line in body.split('\n'):
            stripped = line.strip()
            if stripped == 'endmodule':
                break
            statement.append(line)
            if stripped.endswith(';'):
                yield ' '.join(statement).strip().rstrip(';')
                statement = []

    def ports(self, direction, text):
        match = re.match(r'\[(\d+):(\d+)\]\s*(.*)', text.strip())
        names = []
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            for name in match.group(3).split(','):
                for bit in range(min(high, low), max(high, low) + 1):
                    names.append('%s[%d]' % (name.strip(), bit))
        else:
            names = [net_name(name) for name in text.split(',')]
        (self.inputs if direction == 'input' else self.outputs).extend(names)

    def instance(self, statement):
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, flags=re.S)
        if not match:
            raise ValueError('statement not parsed: ' + statement[:120])
        master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, connection in re.findall(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', body):
            nets = split_connection(connection)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins['%s[%d]' % (pin, index)] = net
        self.instances[name] = (master, pins)
