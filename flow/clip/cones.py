# =============================================================================
# cones.py : fan-in cones of changed registers between two netlists
# =============================================================================

import argparse
import collections
import hashlib
import json
import random
import re
import sys


FUNCTIONS = {}

# -----------------------------------------------------------------------------
# Liberty pin directions
# -----------------------------------------------------------------------------

def compile_function(text):
    """A Liberty function as Python source over integers, with ~ kept to MASK."""
    text = text.replace(' ', '')
    position = 0

    def expression():
        nonlocal position
        terms = [term()]
        while position < len(text) and text[position] in '+|':
            position += 1
            terms.append(term())
        return '(' + '|'.join(terms) + ')'

    def term():
        nonlocal position
        factors = [exclusive()]
        while position < len(text) and (text[position] in '*&' or text[position] in '!(' or text[position].isalnum()):
            if text[position] in '*&':
                position += 1
            factors.append(exclusive())
        return '(' + '&'.join(factors) + ')'

    def exclusive():
        nonlocal position
        parts = [factor()]
        while position < len(text) and text[position] == '^':
            position += 1
            parts.append(factor())
        return '(' + '^'.join(parts) + ')'

    def factor():
        nonlocal position
        if text[position] == '!':
            position += 1
            return f'(MASK^{factor()})'
        if text[position] == '(':
            position += 1
            inner = expression()
            if text[position] != ')':
                raise SystemExit(f'cones: cannot read function {text}')
            position += 1
            return inner
        match = re.match(r'[A-Za-z_][\w]*|[01]', text[position:])
        if not match:
            raise SystemExit(f'cones: cannot read function {text}')
        position += len(match.group(0))
        name = match.group(0)
        if name == '0':
            return '0'
        if name == '1':
            return 'MASK'
        return f'v[{name!r}]'

    source = expression()
    if position != len(text):
        raise SystemExit(f'cones: cannot read function {text}')
    return source


def read_directions(paths):
    directions = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    cell_depth = depth
                match_pin = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match_pin and cell:
                    pin = match_pin.group(1)
                match_dir = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match_dir and cell and pin:
                    directions[cell][pin] = match_dir.group(1)
                match_function = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match_function and cell and pin:
                    FUNCTIONS.setdefault(cell, {})[pin] = match_function.group(1)
                if cell and re.match(r'\s*(ff|latch|statetable)\s*\(', line):
                    sequential.add(cell)
                depth += line.count('{') - line.count('}')
                if cell is not None and cell_depth is not None and depth <= cell_depth:
                    cell = None
                    pin = None
    return directions, sequential


# -----------------------------------------------------------------------------
# Structural netlist
# -----------------------------------------------------------------------------

def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|\S")
    return pattern.findall(text)


class Netlist:
    def __init__(self, path, directions):
        self.directions = directions
        self.cells = {}
        self.ports = {}
        self.alias = {}
        self.widths = {}
        self.parse(open(path).read())
        self.index()

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(net, net) != root:
            self.alias[net], net = root, self.alias[net]
        return root

    def union(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a == b:
            return
        # A constant or a port name wins, so that it stays visible as the root.
        if b.startswith("1'b") or b in self.ports:
            a, b = b, a
        self.alias[b] = a
        self.alias.setdefault(a, a)

    @staticmethod
    def clean(name):
        return name[1:] if name.startswith('\\') else name

    def expand(self, items):
        # A connection of one bit: a name, a name with a bit select, or a constant
        bits = []
        position = 0
        while position < len(items):
            item = items[position]
            if item == '{' or item == '}' or item == ',':
                position += 1
                continue
            if re.match(r"\d+'[bh]", item):
                value = item.split("'")[1]
                base = value[0]
                digits = value[1:]
                if base == 'b':
                    bits.extend("1'b" + digit for digit in digits)
                else:
                    binary = bin(int(digits, 16))[2:].zfill(4 * len(digits))
                    width = int(item.split("'")[0])
                    bits.extend("1'b" + digit for digit in binary[-width:])
                position += 1
                continue
            name = self.clean(item)
            if position + 3 < len(items) and items[position + 1] == '[' and items[position + 3] == ']':
                bits.append(f'{name}[{items[position + 2]}]')
                position += 4
                continue
            if position + 5 < len(items) and items[position + 1] == '[' and items[position + 3] == ':':
                high = int(items[position + 2])
                low = int(items[position + 4])
                step = -1 if high >= low else 1
                bits.extend(f'{name}[{bit}]' for bit in range(high, low + step, step))
                position += 6
                continue
            if name in self.widths and self.widths[name] is not None:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                bits.extend(f'{name}[{bit}]' for bit in range(high, low + step, step))
            else:
                bits.append(name)
            position += 1
        return bits

    def parse(self, text):
        items = tokens(text)
        position = 0
        total = len(items)
        while position < total:
            word = items[position]
            if word in ('input', 'output', 'inout', 'wire'):
                end = items.index(';', position)
                declaration = items[position + 1:end]
                width = None
                if declaration and declaration[0] == '[':
                    width = (int(declaration[1]), int(declaration[3]))
                    declaration = declaration[5:]
                for name in declaration:
                    if name == ',':
                        continue
                    name = self.clean(name)
                    self.widths[name] = width
                    if word != 'wire':
                        self.ports[name] = word
                position = end + 1
                continue
            if word == 'assign':
                end = items.index(';', position)
                equal = items.index('=', position)
                left = self.expand(items[position + 1:equal])
                right = self.expand(items[equal + 1:end])
                if len(left) != len(right):
                    raise SystemExit(f'cones: assign of {len(left)} bits from {len(right)} near token {position}')
                for a, b in zip(left, right):
                    self.union(a, b)
                position = end + 1
                continue
            if word in ('module', 'endmodule'):
                position = items.index(';', position) + 1 if word == 'module' else position + 1
                continue
            if word in self.directions and position + 2 < total and items[position + 2] == '(':
                master = word
                name = self.clean(items[position + 1])
                position += 3
                pins = {}
                while items[position] != ')':
                    if items[position] == '.':
                        pin = self.clean(items[position + 1])
                        depth = 0
                        start = position + 3
                        cursor = start
                        while True:
                            if items[cursor] == '(':
                                depth += 1
                            if items[cursor] == ')':
                                if depth == 0:
                                    break
                                depth -= 1
                            cursor += 1
                        bits = self.expand(items[start:cursor])
                        if len(bits) == 1:
                            pins[pin] = bits[0]
                        else:
                            # A bus pin of a macro, declared [N-1:0]
                            for offset, bit in enumerate(bits):
                                pins[f'{pin}[{len(bits) - 1 - offset}]'] = bit
                        position = cursor + 1
                    else:
                        position += 1
                position += 1
                if items[position] == ';':
                    position += 1
                self.cells[name] = (master, pins)
                continue
            if re.match(r'[A-Za-z_\\]', word) and position + 2 < total and items[position + 2] == '(':
                raise SystemExit(f'cones: unknown cell {word} (instance {items[position + 1]})')
            position += 1

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                root = self.find(net)
                pins[pin] = root
                direction = self.directions[master].get(pin, self.directions[master].get(pin.split('[')[0]))
                if direction is None:
                    raise SystemExit(f'cones: {master} has no pin {pin}')
                if direction == 'output':
                    if root in self.driver:
                        raise SystemExit(f'cones: net {root} has two drivers')
                    self.driver[root] = (name, pin)
                else:
                    self.loads[root].append((name, pin))
        for port, direction in self.ports.items():
            width = self.widths.get(port)
            names = [port] if width is None else [f'{port}[{bit}]' for bit in range(min(width), max(width) + 1)]
            for bit in names:
                if direction == 'input':
                    self.driver.setdefault(self.find(bit), ('port', bit))


# -----------------------------------------------------------------------------
# Random simulation
# -----------------------------------------------------------------------------

WIDTH = 16384
MASK = (1 << WIDTH) - 1
CLOCK_PINS = {'CLK'}


def boundary_values(key, seed):
    """The same random bits for the same boundary in both netlists.

    A quarter of the patterns are uniform, and the rest come in pairs of
    sparse and dense chunks (a bit set with probability 2^-k or 1 - 2^-k),
    so that decodes of many bits are reached both ways."""
    generator = random.Random(f'{seed}:{key}')
    chunk = WIDTH // 8
    full = (1 << chunk) - 1
    value = generator.getrandbits(2 * chunk)
    for depth in (3, 7, 11):
        sparse = full
        for _ in range(depth):
            sparse &= generator.getrandbits(chunk)
        value = (value << (2 * chunk)) | (sparse << chunk) | (full ^ sparse)
    return value & MASK


def directed_patterns(path, seed):
    """Bits of register buses whose sums must reach given totals.

    Random values almost never put a sum of wide buses at a threshold, so
    the last patterns set each listed pair to totals around it."""
    with open(path) as handle:
        spec = json.load(handle)
    generator = random.Random(f'{seed}:directed')
    bits = {}
    totals = [total for low, high in spec['totals'] for total in range(low, high + 1)]
    count = len(totals) * spec['repeat']
    if count > WIDTH // 4:
        raise SystemExit(f'cones: {count} directed patterns, more than {WIDTH // 4}')
    for part in range(spec['parts']):
        (first, first_width), (second, second_width) = spec['buses']
        values = []
        for total in totals:
            for _ in range(spec['repeat']):
                b = generator.randrange(-(1 << (second_width - 2)), 1 << (second_width - 2))
                values.append((total - b, b))
        # Synthesis flattens a packed array: part p, bit i is bus[p * width + i].
        for name, width, index in ((first, first_width, 0), (second, second_width, 1)):
            for bit in range(width):
                word = 0
                for position, pair in enumerate(values):
                    if (pair[index] >> bit) & 1:
                        word |= 1 << position
                bits[f'{name}[{part * width + bit}]'] = (word, count)
    return bits


class Simulator:
    def __init__(self, netlist, sequential, macros, seed, directed=None):
        self.netlist = netlist
        self.sequential = sequential
        self.macros = macros
        self.seed = seed
        self.directed = directed or {}
        self.values = {}
        self.compiled = {}

    def random_value(self, key, register):
        value = boundary_values(key, self.seed)
        if register in self.directed:
            word, count = self.directed[register]
            value = ((value >> count) << count) | word
        return value

    def is_boundary_cell(self, name):
        master = self.netlist.cells[name][0]
        return master in self.sequential or master in self.macros or master.startswith('sg13g2_IOPad')

    def boundary(self, net):
        if net.startswith("1'b"):
            return {'kind': 'constant', 'value': net[-1]}
        driver = self.netlist.driver.get(net)
        if driver is None:
            raise SystemExit(f'cones: net {net} has no driver')
        name, pin = driver
        if name == 'port':
            return {'kind': 'port', 'name': pin}
        if self.is_boundary_cell(name):
            return {'kind': 'pin', 'inst': name, 'pin': pin}
        return None

    def support(self, root):
        """The boundaries that a net's logic reads, as a frozen set."""
        if not hasattr(self, 'supports'):
            self.supports = {}
        stack = [root]
        while stack:
            net = stack[-1]
            if net in self.supports:
                stack.pop()
                continue
            edge = self.boundary(net)
            if edge:
                if edge['kind'] == 'constant':
                    self.supports[net] = frozenset()
                elif edge['kind'] == 'port':
                    self.supports[net] = frozenset([edge['name']])
                else:
                    self.supports[net] = frozenset([edge['inst'] + '/' + edge['pin']])
                stack.pop()
                continue
            name, _pin = self.netlist.driver[net]
            master, pins = self.netlist.cells[name]
            inputs = [pins[pin] for pin in pins if direction_of(self.netlist, master, pin) != 'output']
            missing = [input_net for input_net in inputs if input_net not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            self.supports[net] = frozenset().union(*(self.supports[input_net] for input_net in inputs))
            stack.pop()
        return self.supports[root]

    def value(self, root):
        stack = [root]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            edge = self.boundary(net)
            if edge:
                if edge['kind'] == 'constant':
                    self.values[net] = MASK if edge['value'] == '1' else 0
                else:
                    key = edge['name'] if edge['kind'] == 'port' else edge['inst'] + '/' + edge['pin']
                    register = register_name(edge.get('inst', '')) if edge.get('pin') == 'Q' else None
                    self.values[net] = self.random_value(key, register)
                stack.pop()
                continue
            name, pin = self.netlist.driver[net]
            master, pins = self.netlist.cells[name]
            missing = [pins[input_pin] for input_pin in pins
                       if direction_of(self.netlist, master, input_pin) != 'output'
                       and pins[input_pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = FUNCTIONS.get(master, {}).get(pin)
            if function is None:
                raise SystemExit(f'cones: {master}/{pin} has no function')
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = eval('lambda v, MASK: ' + compile_function(function))
            inputs = {input_pin: self.values[pins[input_pin]] for input_pin in pins
                      if direction_of(self.netlist, master, input_pin) != 'output'}
            self.values[net] = self.compiled[key](inputs, MASK) & MASK
            stack.pop()
        return self.values[root]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)]


def register_name(instance):
    """The RTL register bit of a synthesized flop, u_a.b[3]$_DFF_PN0_ to u_a.b[3]."""
    return instance.split('$')[0]


def direction_of(netlist, master, pin):
    directions = netlist.directions[master]
    return directions.get(pin, directions.get(pin.split('[')[0]))


def register_inputs(netlist, name):
    master, pins = netlist.cells[name]
    return {pin: net for pin, net in pins.items() if direction_of(netlist, master, pin) != 'output'}


# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='ECO cones between two synthesized netlists')
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--macro', action='append', default=[])
    parser.add_argument('--seed', default='petzite')
    parser.add_argument('--directed', help='JSON of bus pairs whose sums are set to given totals')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    directions, sequential = read_directions(args.liberty)
    macros = set(args.macro)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    directed = directed_patterns(args.directed, args.seed) if args.directed else {}
    old_sim = Simulator(old, sequential, macros, args.seed, directed)
    new_sim = Simulator(new, sequential, macros, args.seed, directed)
    if directed:
        known = {register_name(name) for name in old.cells} & {register_name(name) for name in new.cells}
        missing = sorted(set(directed) - known)
        if missing:
            raise SystemExit(f'cones: directed registers not in both netlists: {missing[:4]}')

    def registers(netlist):
        return {name for name, (master, _pins) in netlist.cells.items() if master in sequential}

    old_registers = registers(old)
    new_registers = registers(new)
    removed = sorted(old_registers - new_registers)
    added = sorted(new_registers - old_registers, key=natural)

    # A register changes when an input's function differs on the random
    # patterns. Equal patterns are not a proof; sign-off's equivalence is.
    changed = {}
    for name in sorted(old_registers & new_registers):
        # The routed netlist has scan twins and other sizes: the pins of the
        # synthesized flop are compared, and each must be there.
        old_inputs = register_inputs(old, name)
        new_inputs = register_inputs(new, name)
        if not set(new_inputs) <= set(old_inputs):
            raise SystemExit(f'cones: register {name} lost pins {sorted(set(new_inputs) - set(old_inputs))}')
        pins = [pin for pin in sorted(new_inputs) if pin not in CLOCK_PINS
                and old_sim.value(old_inputs[pin]) != new_sim.value(new_inputs[pin])]
        if pins:
            changed[name] = pins

    # Every net of the old netlist by its pattern, with its driving cell,
    # so that a new net of the same function is taken from the old logic.
    old_nets = collections.defaultdict(list)
    for net, (name, pin) in old.driver.items():
        if name == 'port':
            continue
        pattern = old_sim.value(net)
        if pattern in (0, MASK):
            continue
        old_nets[pattern].append(({'kind': 'pin', 'inst': name, 'pin': pin}, net))

    # Loads follow the drivers: the routed database may have lost a driver
    # (a buffer removed), while the pins it fed still carry its function.
    for net, loads in old.loads.items():
        if net not in old.driver or old.driver[net][0] == 'port':
            continue
        pattern = old_sim.value(net)
        if pattern in (0, MASK):
            continue
        for name, pin in loads:
            if pin in CLOCK_PINS or old.cells[name][0] in macros or old.cells[name][0].startswith('sg13g2_IOPad'):
                continue
            old_nets[pattern].append(({'kind': 'load', 'inst': name, 'pin': pin}, net))

    copied = []
    seen = set()
    taps = {}
    rejected = []

    def translate(key):
        return key

    def describe(net):
        edge = new_sim.boundary(net)
        if edge:
            return edge
        if net in taps:
            return taps[net]
        return {'kind': 'new', 'name': net}

    def visit(root):
        stack = [root]
        while stack:
            net = stack.pop()
            if new_sim.boundary(net) or net in taps:
                continue
            # A net of the old logic stands in only if it also reads the
            # same boundaries: equal values on random patterns alone once
            # matched a rarely differing net (the next state of an index).
            pattern = new_sim.value(net)
            if pattern in old_nets:
                support = {translate(key) for key in new_sim.support(net)}
                candidates = [candidate for candidate, old_net in old_nets[pattern]
                              if old_sim.support(old_net) == support]
                if candidates:
                    taps[net] = {'kind': 'old', 'candidates': candidates}
                    continue
                rejected.append(net)
            name, _pin = new.driver[net]
            if name in seen:
                continue
            seen.add(name)
            copied.append(name)
            master, pins = new.cells[name]
            for pin, input_net in pins.items():
                if direction_of(new, master, pin) != 'output':
                    stack.append(input_net)

    for name in added:
        for pin, net in register_inputs(new, name).items():
            if pin not in CLOCK_PINS:
                visit(net)
    for name, pins in changed.items():
        for pin in pins:
            visit(register_inputs(new, name)[pin])

    plan = {'added_registers': [], 'changed_registers': [], 'cells': [], 'removed_registers': removed}
    for name in sorted(copied):
        master, pins = new.cells[name]
        plan['cells'].append({'name': name, 'master': master,
                              'pins': {pin: describe(net) for pin, net in sorted(pins.items())}})
    for name in added:
        master, pins = new.cells[name]
        plan['added_registers'].append({'name': name, 'master': master,
                                        'pins': {pin: ({'kind': 'clock'} if pin in CLOCK_PINS else describe(net))
                                                 for pin, net in sorted(pins.items())
                                                 if direction_of(new, master, pin) != 'output'},
                                        'output': {pin: net for pin, net in pins.items()
                                                   if direction_of(new, master, pin) == 'output'}})
    for name, changed_pins in changed.items():
        master, pins = new.cells[name]
        plan['changed_registers'].append({'name': name, 'master': master,
                                          'pins': {pin: describe(pins[pin]) for pin in changed_pins}})
    added_outputs = {net: name for name in added
                     for pin, net in new.cells[name][1].items() if direction_of(new, new.cells[name][0], pin) == 'output'}
    for entry in plan['cells'] + plan['added_registers'] + plan['changed_registers']:
        for pin, edge in entry['pins'].items():
            if edge.get('kind') == 'pin' and edge['inst'] in added:
                edge['kind'] = 'added'

    with open(args.out, 'w') as handle:
        json.dump(plan, handle, indent=1, sort_keys=True)
    counts = collections.Counter(entry['master'] for entry in plan['cells'])
    print(f'cones: {len(old.cells)} cells in the old netlist, {len(new.cells)} in the new')
    print(f'cones: registers added {len(added)}, changed {len(changed)}, removed {len(removed)}')
    for name in added:
        print(f'  added   {name}')
    for name, pins in changed.items():
        print(f'  changed {name} ({" ".join(pins)})')
    for name in removed:
        print(f'  only in the old netlist {name}')
    print(f'cones: directed patterns on {len(directed)} register bits')
    print(f'cones: {len(copied)} cells to copy, {len(taps)} nets taken from the old logic, '
          f'{len(rejected)} equal on the patterns but reading other boundaries')
    for master, count in sorted(counts.items()):
        print(f'  {count:5d} {master}')
    if removed:
        print('cones: registers of the old netlist that the new one lacks are left as they are')
    return 0


if __name__ == '__main__':
    sys.exit(main())
