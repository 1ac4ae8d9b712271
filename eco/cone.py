import argparse
import hashlib
import random
import re
from collections import Counter, defaultdict

# LIBERTY
GROUP = re.compile(r'^\s*(cell|pin|bus|ff|latch|ff_bank|latch_bank)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?\s*;')
FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"\s*;')


class Library:
    def __init__(self):
        self.directions = {}
        self.functions = {}
        self.sequential = set()

    def read(self, path):
        stack = []
        with open(path) as handle:
            for line in handle:
                match = GROUP.match(line)
                opens, closes = line.count('{'), line.count('}')
                cell = next((name for kind, name in reversed(stack) if kind == 'cell'), None)
                if match:
                    kind, name = match.groups()
                    if kind == 'cell':
                        self.directions.setdefault(name, {})
                    elif kind != 'pin' and kind != 'bus' and cell:
                        self.sequential.add(cell)
                    stack.append((kind, name))
                    opens -= 1
                elif stack and stack[-1][0] in ('pin', 'bus') and cell:
                    direction = DIRECTION.match(line)
                    function = FUNCTION.match(line)
                    if direction:
                        self.directions[cell].setdefault(stack[-1][1], direction.group(1))
                    if function:
                        self.functions.setdefault(cell, {})[stack[-1][1]] = function.group(1)
                stack.extend([('other', '')] * opens)
                if closes:
                    del stack[-closes:]

    def direction(self, cell, pin):
        pins = self.directions.get(cell)
        if pins is None:
            return None
        if pin in pins:
            return pins[pin]
        return pins.get(pin.split('[')[0])


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\]:;,.=#]")


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith('\\') else token


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBhHdDoO])(.+)", token)
    if not match:
        value = int(token)
        return ['1' if value >> bit & 1 else '0' for bit in range(31, -1, -1)]
    width, base, digits = match.groups()
    digits = digits.replace('_', '').lower()
    base = base.lower()
    if base == 'd':
        bits = bin(int(digits))[2:]
    else:
        per = {'b': 1, 'o': 3, 'h': 4}[base]
        bits = ''.join(('x' * per if digit in 'xz?' else bin(int(digit, 16))[2:].zfill(per)) for digit in digits)
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, '0')[-width:]
    return list(bits)


class Netlist:
    """A flat module: cells by name with their pin bits, and port directions."""

    def __init__(self, path, library):
        self.library = library
        self.ranges = {}
        self.ports = {}
        self.cells = {}
        self.order = []
        self.assigns = []
        self.parse(list(tokens(open(path).read())))
        self.index()

    def parse(self, items):
        position = 0

        def take(expected=None):
            nonlocal position
            token = items[position]
            if expected is not None and token != expected:
                raise SyntaxError(f'expected {expected}, found {token} at token {position}')
            position += 1
            return token

        def peek():
            return items[position]

        def range_of():
            take('[')
            high = int(take())
            take(':')
            low = int(take())
            take(']')
            return high, low

        def bits_of(name):
            if name not in self.ranges or self.ranges[name] is None:
                return [name]
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f'{name}[{index}]' for index in range(high, low + step, step)]

        def expression():
            token = take()
            if token == '{':
                if re.fullmatch(r'\d+', peek()) and items[position + 1] == '{':
                    count = int(take())
                    inner = expression()
                    take('}')
                    return inner * count
                bits = expression()
                while peek() == ',':
                    take(',')
                    bits += expression()
                take('}')
                return bits
            if "'" in token or re.fullmatch(r'\d+', token):
                return ['CONST:' + bit for bit in constant_bits(token)]
            if peek() == '[':
                take('[')
                high = int(take())
                if peek() == ':':
                    take(':')
                    low = int(take())
                    take(']')
                    step = -1 if high >= low else 1
                    return [f'{token}[{index}]' for index in range(high, low + step, step)]
                take(']')
                return [f'{token}[{high}]']
            return bits_of(token)

        while take() != 'module':
            pass
        take()
        while take() != ';':
            pass
        while True:
            token = take()
            if token == 'endmodule':
                break
            if token in ('input', 'output', 'inout', 'wire'):
                span = range_of() if peek() == '[' else None
                while True:
                    name = take()
                    self.ranges[name] = span
                    if token != 'wire':
                        self.ports[name] = token
                    if take() == ';':
                        break
                continue
            if token == 'assign':
                target = expression()
                take('=')
                source = expression()
                take(';')
                self.assigns.extend(zip(target, source))
                continue
            master = token
            name = take()
            take('(')
            pins = {}
            while peek() != ')':
                take('.')
                pin = take()
                take('(')
                bits = expression() if peek() != ')' else []
                take(')')
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f'{pin}[{len(bits) - 1 - offset}]'] = bit
                if peek() == ',':
                    take(',')
            take(')')
            take(';')
            self.cells[name] = (master, pins)
            self.order.append(name)

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            span = self.ranges.get(port)
            bits = [port] if span is None else [f'{port}[{index}]' for index in range(min(span), max(span) + 1)]
            for bit in bits:
                if direction == 'input':
                    self.driver[bit] = ('port', bit, None)
        for name in self.order:
            master, pins = self.cells[name]
            for pin, net in pins.items():
                direction = self.library.direction(master, pin)
                if direction is None:
                    raise SystemExit(f'cone: no direction for {master}/{pin} of {name}')
                if direction == 'output':
                    if net.startswith('CONST:'):
                        continue
                    if net in self.driver:
                        raise SystemExit(f'cone: {net} has two drivers')
                    self.driver[net] = ('cell', name, pin)
                else:
                    self.loads[net].append((name, pin))
        if self.assigns:
            raise SystemExit('cone: assign statements are not expected in a mapped netlist')

    def kind(self, name):
        master = self.cells[name][0]
        if master not in self.library.directions or not master.startswith('sg13g2_') or 'lgcp' in master:
            return 'block'
        if master in self.library.sequential:
            return 'register'
        if master.startswith('sg13g2_tie'):
            return 'tie'
        if re.match(r'sg13g2_buf_\d+$', master):
            return 'buffer'
        return 'gate'

    def inputs(self, name):
        master, pins = self.cells[name]
        return sorted((pin, net) for pin, net in pins.items() if self.library.direction(master, pin) != 'output')


# SIGNATURES
# Both kinds are computed from the leaves up: ports, register, macro and
# partition outputs, and constants.
def family(master):
    return re.sub(r'_\d+$', '', master)


class Traversal:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def __call__(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            pending = [net for net in self.needs(current) if net not in self.memo]
            if pending:
                if len(stack) > 200000:
                    raise SystemExit('cone: combinational loop')
                stack.extend(pending)
                continue
            self.memo[current] = self.compute(current)
            stack.pop()
        return self.memo[net]

    def needs(self, net):
        if net.startswith('CONST:') or net not in self.netlist.driver:
            return []
        kind, name, pin = self.netlist.driver[net]
        if kind == 'port' or self.netlist.kind(name) in ('register', 'block', 'tie'):
            return []
        return [input_net for _pin, input_net in self.netlist.inputs(name)]

    def compute(self, net):
        if net.startswith('CONST:'):
            return self.leaf('const ' + net[6:])
        if net not in self.netlist.driver:
            return self.leaf('undriven ' + net)
        kind, name, pin = self.netlist.driver[net]
        if kind == 'port':
            return self.leaf('port ' + name)
        cell_kind = self.netlist.kind(name)
        master = self.netlist.cells[name][0]
        if cell_kind == 'tie':
            return self.leaf('const ' + ('1' if 'tiehi' in master else '0'))
        if cell_kind in ('register', 'block'):
            return self.leaf(f'{cell_kind} {name}/{pin}')
        return self.gate(master, pin, self.netlist.inputs(name))


# Structure: the gate's function family, output pin and its inputs'
# signatures. Buffers and inverter pairs pass their input's signature on,
# since synthesis puts them on high fanout nets as it pleases.
class Structure(Traversal):
    def leaf(self, text):
        return text

    def gate(self, master, pin, inputs):
        if family(master) == 'sg13g2_buf':
            return self.memo[inputs[0][1]]
        if family(master) == 'sg13g2_inv':
            inner = self.memo[inputs[0][1]]
            return inner[4:] if inner.startswith('not ') else 'not ' + inner
        text = family(master) + '/' + pin + '(' + ','.join(f'{p}={self.memo[n]}' for p, n in inputs) + ')'
        return hashlib.sha1(text.encode()).hexdigest()[:20]


# Function: the net's values under the same random values of the leaves in
# both netlists, as one wide integer. Equal values stand for equal logic, and
# the sign-off's equivalence check proves the result.
class Function(Traversal):
    def __init__(self, netlist, width, seed):
        super().__init__(netlist)
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.compiled = {}

    def leaf(self, text):
        if text in ('const 0', 'const 1'):
            return self.mask if text == 'const 1' else 0
        digest = hashlib.sha256(f'{self.seed} {text}'.encode()).digest()
        return random.Random(int.from_bytes(digest, 'big')).getrandbits(self.width)

    def gate(self, master, pin, inputs):
        key = (master, pin)
        if key not in self.compiled:
            text = self.netlist.library.functions.get(master, {}).get(pin)
            if text is None:
                raise SystemExit(f'cone: no function for {master}/{pin}')
            text = text.replace('!', '~').replace('*', '&').replace('+', '|')
            text = re.sub(r'\b1\b', 'mask', re.sub(r'\b([A-Za-z_]\w*)\b', r'values["\1"]', text))
            self.compiled[key] = compile(text, master, 'eval')
        values = {input_pin: self.memo[net] for input_pin, net in inputs}
        return eval(self.compiled[key], {'values': values, 'mask': self.mask}) & self.mask


def plain_name(text):
    return 'eco_' + re.sub(r'_+', '_', re.sub(r'[^A-Za-z0-9]', '_', text)).strip('_')


def main():
    parser = argparse.ArgumentParser(description='Edit list of a functional change between two synthesised netlists.')
    parser.add_argument('--base', required=True)
    parser.add_argument('--reference', required=True)
    parser.add_argument('--layout', required=True, help='netlist of the routed layout')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--width', type=int, default=65536)
    parser.add_argument('--seed', default='eco')
    parser.add_argument('--max-registers', type=int, default=64)
    parser.add_argument('--timing', help='arrival and required times of the layout, from the ECO stage')
    parser.add_argument('--level-delay', type=float, default=0.28)
    parser.add_argument('--fanout-limit', type=int, default=8)
    arguments = parser.parse_args()

    library = Library()
    for path in arguments.liberty:
        library.read(path)
    base = Netlist(arguments.base, library)
    reference = Netlist(arguments.reference, library)
    layout = Netlist(arguments.layout, library)
    base_structure, reference_structure = Structure(base), Structure(reference)
    base_function = Function(base, arguments.width, arguments.seed)
    reference_function = Function(reference, arguments.width, arguments.seed)
    layout_function = Function(layout, arguments.width, arguments.seed)

    # CHANGED REGISTERS
    registers = sorted(name for name in reference.cells if reference.kind(name) == 'register')
    added = [name for name in registers if name not in base.cells]
    removed = sorted(name for name in base.cells if base.kind(name) == 'register' and name not in reference.cells)
    for name in added:
        print(f'cone: register {name} is new')
    for name in removed:
        print(f'cone: register {name} is gone from the reference netlist')
    if added or removed:
        raise SystemExit('cone: registers were added or removed, which this edit list does not cover')

    def changed_pins(name, base_signature, reference_signature):
        pins = []
        for pin, net in reference.inputs(name):
            base_net = base.cells[name][1].get(pin)
            if base_net is None or base_signature(base_net) != reference_signature(net):
                pins.append(pin)
        return pins

    restructured = [name for name in registers if changed_pins(name, base_structure, reference_structure)]
    changed = {}
    for name in registers:
        pins = changed_pins(name, base_function, reference_function)
        if pins:
            changed[name] = pins
    print(f'cone: {len(restructured)} registers differ in the structure of their inputs, {len(changed)} in function')
    for name, pins in changed.items():
        print(f'cone: changed register {name} ({", ".join(pins)})')
    if len(changed) > arguments.max_registers:
        raise SystemExit(f'cone: {len(changed)} changed registers, more than {arguments.max_registers}')

    # LATE AND FULL NETS
    # A gate's net is taken only where the layout's arrival at its driver
    # leaves room for the reference's gates after it, at a fixed delay each,
    # and where the net has room for another load. Otherwise the cone copies
    # the logic behind it, because the layout's copy of that logic can lie
    # far off or on a slow path.
    arrivals, loads, required = {}, {}, None
    if arguments.timing:
        with open(arguments.timing) as handle:
            for line in handle:
                kind, name, pin, value = line.split()
                name = re.sub(r'\\(.)', r'\1', name)
                if kind == 'arrival':
                    arrivals[(name, pin)] = float(value)
                elif kind == 'loads':
                    loads[(name, pin)] = int(value)
                elif name in changed and pin in changed[name]:
                    required = float(value) if required is None else min(required, float(value))
        if required is None:
            raise SystemExit('cone: the timing file holds no required time of a changed register')
    levels_after = {}
    pending = [(reference.cells[name][1][pin], 0) for name, pins in changed.items() for pin in pins]
    while pending:
        net, levels = pending.pop()
        if levels_after.get(net, -1) >= levels:
            continue
        levels_after[net] = levels
        kind, name, _pin = reference.driver.get(net, (None, None, None))
        if kind == 'cell' and reference.kind(name) in ('gate', 'buffer'):
            pending.extend((input_net, levels + 1) for _input_pin, input_net in reference.inputs(name))

    def usable(name, pin, net):
        if required is None:
            return True
        if loads.get((name, pin), 0) >= arguments.fanout_limit:
            return False
        arrival = arrivals.get((name, pin))
        return arrival is not None and arrival + levels_after[net] * arguments.level_delay <= required

    # BASE NETS
    # A reference net is matched to a base net of the same function, one of
    # the same structure first, whose driver is still in the layout and
    # still gives that function there. Repairs in the layout can turn the
    # polarity of a kept gate's output and mend its loads.
    by_function = defaultdict(list)
    for net in sorted(set(base.driver) | set(base.loads)):
        if not net.startswith('CONST:'):
            by_function[base_function(net)].append(net)

    def kept(name, pin, value):
        if name not in layout.cells or pin not in layout.cells[name][1]:
            return False
        return layout_function(layout.cells[name][1][pin]) == value

    def existing(net):
        value = reference_function(net)
        if value in (0, base_function.mask):
            return {'const': '1' if value else '0'}
        candidates = by_function.get(value, [])
        structure = reference_structure(net)
        for base_net in sorted(candidates, key=lambda base_net: base_structure(base_net) != structure):
            kind, name, pin = base.driver.get(base_net, (None, None, None))
            if kind == 'port':
                return {'port': name}
            if kind != 'cell' or base.kind(name) == 'tie' or not kept(name, pin, value):
                continue
            if base.kind(name) in ('register', 'block') or usable(name, pin, net):
                return {'cell': name, 'pin': pin}
        return None

    # CONE
    cells, nets, connections, leaves = {}, {}, [], []
    taken = set(layout.cells)

    def fresh(text):
        name = plain_name(text)
        candidate, count = name, 1
        while candidate in taken:
            count += 1
            candidate = f'{name}_{count}'
        taken.add(candidate)
        return candidate

    def tie(value):
        cell = fresh(f'tie{"hi" if value == "1" else "lo"}')
        net = fresh(f'net_{cell}')
        pin = 'L_HI' if value == '1' else 'L_LO'
        cells[cell] = {'name': cell, 'master': f'sg13g2_tie{"hi" if value == "1" else "lo"}', 'reference': ''}
        nets[cell] = {'name': net, 'reference': ''}
        connections.append({'cell': cell, 'pin': pin, 'net': net})
        return net

    def new_net(net):
        if net in nets:
            return nets[net]['name']
        kind, name, pin = reference.driver.get(net, (None, None, None))
        if kind != 'cell' or reference.kind(name) not in ('gate', 'buffer'):
            raise SystemExit(f'cone: {net} has no match in the layout and no gate to copy')
        nets[net] = {'name': fresh('net_' + net), 'reference': net}
        cell = fresh(name)
        cells[name] = {'name': cell, 'master': reference.cells[name][0], 'reference': name}
        connections.append({'cell': cell, 'pin': pin, 'net': nets[net]['name']})
        for input_pin, input_net in reference.inputs(name):
            leaf = existing(input_net)
            if leaf is None:
                connections.append({'cell': cell, 'pin': input_pin, 'net': new_net(input_net)})
            elif 'const' in leaf:
                connections.append({'cell': cell, 'pin': input_pin, 'net': tie(leaf['const'])})
            else:
                leaves.append({'cell': cell, 'pin': input_pin, 'reference': input_net, 'driver': leaf})
        return nets[net]['name']

    moves = []
    for register, pins in changed.items():
        for pin in pins:
            net = reference.cells[register][1][pin]
            leaf = existing(net)
            if leaf is None:
                moves.append({'cell': register, 'pin': pin, 'net': new_net(net)})
            elif 'const' in leaf:
                moves.append({'cell': register, 'pin': pin, 'net': tie(leaf['const'])})
            else:
                moves.append({'cell': register, 'pin': pin, 'reference': net, 'driver': leaf})

    masters = Counter(cell['master'] for cell in cells.values())
    print(f'cone: {len(cells)} new cells, {len(nets)} new nets, {len(leaves)} leaf connections, '
          f'{len(moves)} register pins to move')
    for master, count in sorted(masters.items()):
        print(f'cone:   {count:4d} {master}')
    with open(arguments.out, 'w') as handle:
        handle.write('# CHANGED REGISTERS\n')
        write_list(handle, 'changed_registers', [[name, *pins] for name, pins in changed.items()])
        handle.write('\n# NEW CELLS AND NETS\n')
        write_list(handle, 'new_cells', [[cell['name'], cell['master'], cell['reference']]
                                         for cell in sorted(cells.values(), key=lambda cell: cell['name'])])
        write_list(handle, 'new_nets', [[net['name'], net['reference']]
                                        for net in sorted(nets.values(), key=lambda net: net['name'])])
        write_list(handle, 'connections', [[item['cell'], item['pin'], item['net']] for item in connections])
        handle.write('\n# LEAVES\n')
        handle.write('# Pins of new cells on nets of the layout, by the driver that the layout kept\n')
        write_list(handle, 'leaves', [[item['cell'], item['pin'], *driver_words(item['driver'])] for item in leaves])
        handle.write('\n# REGISTER PINS\n')
        write_list(handle, 'moves', [[item['cell'], item['pin'], *(['net', item['net']] if 'net' in item
                                                                  else driver_words(item['driver']))]
                                     for item in moves])


def driver_words(driver):
    return ['port', driver['port']] if 'port' in driver else ['pin', driver['cell'], driver['pin']]


def tcl_word(text):
    if text == '':
        return '{}'
    if re.search(r'[{}\\\s]', text):
        raise SystemExit(f'cone: name {text} does not fit a Tcl list')
    return '{' + text + '}' if re.search(r'[\[\]$";]', text) else text


def write_list(handle, name, rows):
    handle.write(f'set {name} {{\n')
    for row in rows:
        handle.write('  {' + ' '.join(tcl_word(word) for word in row) + '}\n')
    handle.write('}\n')


if __name__ == '__main__':
    main()
