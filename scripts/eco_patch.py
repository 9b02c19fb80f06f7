#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
import time
from collections import Counter, defaultdict, deque


class PatchError(Exception):
    pass


# liberty reader

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    __slots__ = ('kind', 'args', 'attributes', 'groups')

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        text = text[1:-1].replace('\\\n', '')
    return text.strip()


def parse_liberty(text):
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if not (token[0].isspace() or token.startswith('/*') or token == '\\\n')]
    root = Group('root', [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == '}':
            if len(stack) > 1:
                stack.pop()
            index += 1
            continue
        if token in (';', ',', ')', '('):
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else ''
        if following == ':':
            # one token per value, because some kit files leave out the semicolon
            cursor = index + 2
            value = tokens[cursor] if cursor < count and tokens[cursor] not in (';', '}') else ''
            if value:
                cursor += 1
            stack[-1].attributes[token] = unquote(value)
            index = cursor + 1 if cursor < count and tokens[cursor] == ';' else cursor
        elif following == '(':
            cursor = index + 2
            depth = 1
            args = []
            current = []
            while cursor < count:
                part = tokens[cursor]
                if part == '(':
                    depth += 1
                elif part == ')':
                    depth -= 1
                    if depth == 0:
                        break
                if depth == 1 and part == ',':
                    args.append(''.join(current))
                    current = []
                else:
                    current.append(part)
                cursor += 1
            args.append(''.join(current))
            args = [unquote(arg) for arg in args if arg.strip()]
            cursor += 1
            if cursor < count and tokens[cursor] == '{':
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = cursor + 1
            else:
                stack[-1].attributes.setdefault(token, args)
                index = cursor
        else:
            index += 1
    return root


# boolean functions of liberty

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()])")


def tokenize_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == '':
                break
            raise PatchError(f'cannot read liberty function "{text}"')
        tokens.append(match.group(1))
        position = match.end()
    return tokens


def parse_function(text):
    tokens = tokenize_function(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def parse_or():
        node = parse_and()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while True:
            token = peek()
            if token in ('*', '&'):
                take()
                node = ('and', node, parse_xor())
            elif token is not None and (token in ('!', '(') or token[0].isalnum() or token[0] == '_'):
                node = ('and', node, parse_xor())
            else:
                return node

    def parse_xor():
        node = parse_not()
        while peek() == '^':
            take()
            node = ('xor', node, parse_not())
        return node

    def parse_not():
        if peek() == '!':
            take()
            return ('not', parse_not())
        node = parse_primary()
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def parse_primary():
        token = take()
        if token == '(':
            node = parse_or()
            if take() != ')':
                raise PatchError(f'unbalanced liberty function "{text}"')
            return node
        if token in ('0', '1'):
            return ('const', int(token))
        return ('var', token)

    node = parse_or()
    if position[0] != len(tokens):
        raise PatchError(f'cannot read liberty function "{text}"')
    return node


def function_variables(node, found=None):
    if found is None:
        found = []
    if node[0] == 'var':
        if node[1] not in found:
            found.append(node[1])
    elif node[0] != 'const':
        for child in node[1:]:
            function_variables(child, found)
    return found


def function_code(node, names):
    kind = node[0]
    if kind == 'var':
        return names[node[1]]
    if kind == 'const':
        return 'M' if node[1] else '0'
    if kind == 'not':
        return f'(M ^ {function_code(node[1], names)})'
    operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
    return f'({function_code(node[1], names)} {operator} {function_code(node[2], names)})'


class Function:
    __slots__ = ('text', 'variables', 'evaluate', 'tree')

    def __init__(self, text):
        self.text = text
        self.tree = parse_function(text)
        self.variables = function_variables(self.tree)
        names = {name: f'v{index}' for index, name in enumerate(self.variables)}
        arguments = ', '.join([names[name] for name in self.variables] + ['M'])
        self.evaluate = eval(f'lambda {arguments}: {function_code(self.tree, names)}')

    def single_bit(self, values):
        return self.evaluate(*[values.get(name, 0) for name in self.variables], 1)


class LibraryCell:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.dont_use = False
        self.directions = {}
        self.buses = {}
        self.functions = {}
        self.kind = 'other'
        self.state = {}
        self.state_names = ()
        self.clock_pins = set()
        self.scan_pins = set()
        self.role_pins = {}
        self.enable_pin = None
        self.tie_value = None
        self.buffer_input = None
        self.inverter_input = None
        self.max_fanout = None

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == 'input']

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == 'output']


def bus_bits(base, first, last):
    step = -1 if first > last else 1
    return [f'{base}[{bit}]' for bit in range(first, last + step, step)]


def load_library(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            root = parse_liberty(handle.read())
        for library in root.children('library'):
            types = {}
            for group in library.children('type'):
                try:
                    types[group.args[0]] = (int(group.attributes['bit_from']), int(group.attributes['bit_to']))
                except (KeyError, ValueError, IndexError):
                    pass
            try:
                max_fanout = int(float(library.attributes['default_max_fanout']))
            except (KeyError, ValueError):
                max_fanout = None
            for group in library.children('cell'):
                cell = build_cell(group, types)
                cell.max_fanout = max_fanout
                cells[cell.name] = cell
    return cells


def build_cell(group, types):
    cell = LibraryCell(group.args[0])
    cell.area = float(group.attributes.get('area', 0) or 0)
    cell.dont_use = group.attributes.get('dont_use', '') == 'true'
    clock_gate = 'clock_gating_integrated_cell' in group.attributes
    pin_groups = []
    for pin in group.children('pin'):
        for name in pin.args:
            pin_groups.append((name, pin))
    for bus in group.children('bus'):
        base = bus.args[0]
        bits = []
        bus_type = bus.attributes.get('bus_type')
        if bus_type in types:
            bits = bus_bits(base, *types[bus_type])
        cell.buses[base] = bits
        direction = bus.attributes.get('direction', '')
        for bit in bits:
            cell.directions[bit] = direction
    for name, pin in pin_groups:
        direction = pin.attributes.get('direction', '')
        if direction == 'internal':
            continue
        cell.directions[name] = direction
        if pin.attributes.get('clock', '') == 'true':
            cell.clock_pins.add(name)
        if clock_gate:
            if pin.attributes.get('clock_gate_clock_pin', '') == 'true':
                cell.clock_pins.add(name)
            if pin.attributes.get('clock_gate_enable_pin', '') == 'true':
                cell.enable_pin = name
        if direction == 'output' and 'function' in pin.attributes:
            cell.functions[name] = Function(pin.attributes['function'])
    sequential = group.children('ff') + group.children('latch')
    if clock_gate:
        cell.kind = 'clock_gate'
    elif sequential:
        cell.kind = 'register'
        storage = sequential[0]
        cell.state_names = tuple(storage.args[:2])
        roles = {'next': storage.attributes.get('next_state') or storage.attributes.get('data_in'),
                 'clear': storage.attributes.get('clear'),
                 'preset': storage.attributes.get('preset')}
        for role, text in roles.items():
            if text:
                cell.state[role] = Function(text)
        for key in ('clocked_on', 'enable', 'clocked_on_also'):
            if key in storage.attributes:
                cell.clock_pins.update(Function(storage.attributes[key]).variables)
        for role, function in cell.state.items():
            candidates = [pin for pin in function.variables if pin not in cell.clock_pins]
            chosen = None
            for pin in candidates:
                if function.single_bit({pin: 1}) == 1 and function.single_bit({}) == 0:
                    chosen = pin
                    break
                if function.single_bit({pin: 0}) == 1 and function.single_bit({pin: 1}) == 0:
                    chosen = pin
                    break
            if chosen is None and len(candidates) == 1:
                chosen = candidates[0]
            cell.role_pins[role] = chosen
            if role == 'next':
                cell.scan_pins.update(pin for pin in candidates if pin != chosen)
    elif cell.functions and all(pin in cell.functions for pin in cell.outputs()):
        cell.kind = 'logic'
        if not cell.inputs() and len(cell.functions) == 1:
            function = next(iter(cell.functions.values()))
            if function.tree[0] == 'const':
                cell.kind = 'tie'
                cell.tie_value = function.tree[1]
        if len(cell.functions) == 1 and len(cell.inputs()) == 1:
            function = next(iter(cell.functions.values()))
            if function.tree == ('var', cell.inputs()[0]):
                cell.buffer_input = cell.inputs()[0]
            elif function.tree == ('not', ('var', cell.inputs()[0])):
                cell.inverter_input = cell.inputs()[0]
    elif cell.outputs():
        cell.kind = 'macro'
    return cell


# verilog reader

VERILOG_TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
PLAIN_NAME = re.compile(r'[A-Za-z_][\w$]*$')
BIT_NAME = re.compile(r'(.+)\[(-?\d+)\]$')
CONSTANT = {0: "1'b0", 1: "1'b1"}
REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]*$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.wires = []
        self.instances = []
        self.assigns = []


def identifier(token):
    if token.startswith('\\'):
        return token[1:]
    return token


def parse_verilog(text):
    tokens = [token for token in VERILOG_TOKEN.findall(text) if not token.startswith(('//', '/*'))]
    modules = {}
    index = 0
    count = len(tokens)

    def skip_balanced(position, opening, closing):
        depth = 0
        while position < count:
            if tokens[position] == opening:
                depth += 1
            elif tokens[position] == closing:
                depth -= 1
                if depth == 0:
                    return position + 1
            position += 1
        raise PatchError('unbalanced brackets in the netlist')

    def read_range(position):
        if tokens[position] != '[':
            return None, position
        end = tokens.index(']', position)
        body = tokens[position + 1:end]
        if ':' in body:
            split = body.index(':')
            return (int(''.join(body[:split])), int(''.join(body[split + 1:]))), end + 1
        return (int(''.join(body)), int(''.join(body))), end + 1

    def read_declaration(module, position, keyword):
        position += 1
        while tokens[position] in ('wire', 'reg', 'logic', 'signed', 'tri'):
            position += 1
        span, position = read_range(position)
        while True:
            name = identifier(tokens[position])
            position += 1
            if span is not None:
                module.ranges[name] = span
            if keyword in ('input', 'output', 'inout'):
                module.directions[name] = keyword
                if name not in module.ports:
                    module.ports.append(name)
            else:
                module.wires.append(name)
            if tokens[position] == ',' and tokens[position + 1] not in ('input', 'output', 'inout'):
                position += 1
                continue
            return position

    while index < count:
        if tokens[index] != 'module':
            index += 1
            continue
        module = Module(identifier(tokens[index + 1]))
        modules[module.name] = module
        index += 2
        if tokens[index] == '#':
            index = skip_balanced(index + 1, '(', ')')
        if tokens[index] == '(':
            end = skip_balanced(index, '(', ')')
            position = index + 1
            while position < end - 1:
                token = tokens[position]
                if token in ('input', 'output', 'inout'):
                    position = read_declaration(module, position, token)
                elif token == ',':
                    position += 1
                else:
                    module.ports.append(identifier(token))
                    position += 1
            index = end
        index += 1
        while index < count and tokens[index] != 'endmodule':
            token = tokens[index]
            if token in ('input', 'output', 'inout', 'wire', 'reg', 'logic', 'tri', 'supply0', 'supply1'):
                index = read_declaration(module, index, token)
                while tokens[index] != ';':
                    index += 1
                index += 1
            elif token == 'assign':
                index += 1
                while True:
                    equal = tokens.index('=', index)
                    end = equal + 1
                    depth = 0
                    while not (depth == 0 and tokens[end] in (',', ';')):
                        if tokens[end] in ('{', '(', '['):
                            depth += 1
                        elif tokens[end] in ('}', ')', ']'):
                            depth -= 1
                        end += 1
                    module.assigns.append((tokens[index:equal], tokens[equal + 1:end]))
                    index = end + 1
                    if tokens[end] == ';':
                        break
            elif token in ('parameter', 'localparam', 'defparam', 'timescale', 'genvar'):
                while tokens[index] != ';':
                    index += 1
                index += 1
            elif token == ';':
                index += 1
            else:
                master = identifier(token)
                index += 1
                if tokens[index] == '#':
                    index = skip_balanced(index + 1, '(', ')')
                name = identifier(tokens[index])
                index += 1
                if tokens[index] != '(':
                    raise PatchError(f'cannot read instance {name} of {master}')
                end = skip_balanced(index, '(', ')')
                connections = []
                position = index + 1
                while position < end - 1:
                    if tokens[position] == ',':
                        position += 1
                        continue
                    if tokens[position] != '.':
                        raise PatchError(f'instance {name} of {master} uses positional connections')
                    pin = identifier(tokens[position + 1])
                    close = skip_balanced(position + 2, '(', ')')
                    connections.append((pin, tokens[position + 3:close - 1]))
                    position = close
                module.instances.append((master, name, connections))
                index = end
                if index < count and tokens[index] == ';':
                    index += 1
        index += 1
    return modules


def expression_bits(tokens, ranges):
    position = 0

    def read_item():
        nonlocal position
        token = tokens[position]
        if token == '{':
            position += 1
            return read_list()
        position += 1
        if "'" in token:
            return constant_bits(token)
        if token.isdigit():
            return constant_bits(f"32'd{token}")
        name = identifier(token)
        if position < len(tokens) and tokens[position] == '[':
            end = tokens.index(']', position)
            body = tokens[position + 1:end]
            position = end + 1
            if ':' in body:
                split = body.index(':')
                return bus_bits(name, int(''.join(body[:split])), int(''.join(body[split + 1:])))
            return [f'{name}[{int("".join(body))}]']
        if name in ranges:
            return bus_bits(name, *ranges[name])
        return [name]

    def read_list():
        nonlocal position
        bits = []
        while True:
            if tokens[position].isdigit() and position + 1 < len(tokens) and tokens[position + 1] == '{':
                times = int(tokens[position])
                position += 2
                inner = read_list()
                bits.extend(inner * times)
            else:
                bits.extend(read_item())
            token = tokens[position]
            position += 1
            if token == '}':
                return bits
            if token != ',':
                raise PatchError('cannot read a concatenation in the netlist')

    bits = []
    while position < len(tokens):
        bits.extend(read_item())
    return bits


def constant_bits(token):
    size, _, rest = token.partition("'")
    width = int(size) if size else 32
    rest = rest.lstrip('sS')
    base = {'b': 2, 'o': 8, 'd': 10, 'h': 16}[rest[0].lower()]
    digits = rest[1:].replace('_', '')
    digits = re.sub('[xXzZ?]', '0', digits)
    value = int(digits, base) if digits else 0
    return [CONSTANT[(value >> bit) & 1] for bit in range(width - 1, -1, -1)]


# flat netlist

class Cell:
    __slots__ = ('name', 'master', 'pins', 'library')

    def __init__(self, name, master, pins, library=None):
        self.name = name
        self.master = master
        self.pins = pins
        self.library = library


class Netlist:
    def __init__(self, name):
        self.name = name
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.port_net = {}
        self.header = []
        self.declarations = {}
        self.vectors = {}
        self.kept = {}
        self.source = ''
        self.cache = None
        self.keys = None

    def index(self):
        if self.cache is None:
            driver = {}
            readers = defaultdict(list)
            for name in self.inputs:
                driver[self.port_net[name]] = (None, name)
            for cell in self.cells.values():
                for pin, net in cell.pins.items():
                    if net is None:
                        continue
                    if cell.library.directions.get(pin) == 'output':
                        driver[net] = (cell.name, pin)
                    else:
                        readers[net].append((cell.name, pin))
            port_readers = defaultdict(list)
            for name in self.outputs:
                port_readers[self.port_net[name]].append(name)
            self.cache = (driver, readers, port_readers)
        return self.cache

    def register_keys(self):
        # pair registers by their rtl name, because the type suffix changes with the reset polarity
        # that synthesis sees at a kept module's boundary
        if self.keys is None:
            names = [name for name, cell in self.cells.items() if cell.library.kind == 'register']
            stripped = Counter(REGISTER_SUFFIX.sub('', name) for name in names)
            by_name = {}
            for name in names:
                key = REGISTER_SUFFIX.sub('', name)
                by_name[name] = key if stripped[key] == 1 else name
            self.keys = (by_name, {key: name for name, key in by_name.items()})
        return self.keys

    def nets(self):
        found = set(self.port_net.values())
        for cell in self.cells.values():
            found.update(net for net in cell.pins.values() if net is not None)
        return found


class UnionFind:
    def __init__(self, ports=()):
        self.parent = {}
        self.ports = set(ports)

    def find(self, name):
        parent = self.parent
        root = name
        while root in parent:
            root = parent[root]
        while name in parent and parent[name] != root:
            parent[name], name = root, parent[name]
        return root

    def join(self, driven, driving):
        driven = self.find(driven)
        driving = self.find(driving)
        if driven == driving:
            return
        # constants, then ports, then the name closest to the top survive, so that names outside a kept
        # module stay as the flat netlist of the same synthesis writes them

        def rank(name):
            return (name not in CONSTANT.values(), name not in self.ports, name.count('.'))

        if rank(driven) < rank(driving):
            driven, driving = driving, driven
        self.parent[driven] = driving


def read_netlist(path, library, top=None):
    with open(path) as handle:
        modules = parse_verilog(handle.read())
    if not modules:
        raise PatchError(f'{path}: no module found')
    if top is None:
        used = {master for module in modules.values() for master, _, _ in module.instances}
        roots = [name for name in modules if name not in used]
        top = roots[-1] if roots else list(modules)[-1]
    if top not in modules:
        raise PatchError(f'{path}: module {top} not found')
    netlist = Netlist(top)
    netlist.source = path
    module = modules[top]
    for name in module.ports:
        direction = module.directions.get(name)
        if direction is None:
            raise PatchError(f'{path}: port {name} has no direction')
        span = module.ranges.get(name)
        netlist.header.append(name)
        netlist.declarations[name] = (direction, span)
        bits = bus_bits(name, *span) if span else [name]
        for bit in bits:
            (netlist.inputs if direction == 'input' else netlist.outputs).append(bit)
            netlist.port_net[bit] = bit
    aliases = UnionFind(netlist.port_net)
    for name in module.wires:
        if name in module.ranges and name not in module.directions:
            netlist.vectors[name] = module.ranges[name]
    for name in module.ports:
        if name in module.ranges:
            netlist.vectors[name] = module.ranges[name]
    expand(modules, module, '', {}, netlist, library, aliases, path)
    for cell in netlist.cells.values():
        for pin, net in cell.pins.items():
            if net is not None:
                cell.pins[pin] = aliases.find(net)
    for bit in list(netlist.port_net):
        netlist.port_net[bit] = aliases.find(bit)
    for ports in netlist.kept.values():
        for bit, (direction, net) in ports.items():
            ports[bit] = (direction, aliases.find(net))
    return netlist


def expand(modules, module, prefix, port_map, netlist, library, aliases, path):
    def outer(name):
        if name in CONSTANT.values():
            return name
        if name in port_map:
            return port_map[name]
        return prefix + name

    for left, right in module.assigns:
        left_bits = expression_bits(left, module.ranges)
        right_bits = expression_bits(right, module.ranges)
        right_bits = right_bits[-len(left_bits):] if len(right_bits) >= len(left_bits) else \
            [CONSTANT[0]] * (len(left_bits) - len(right_bits)) + right_bits
        for driven, driving in zip(left_bits, right_bits):
            aliases.join(outer(driven), outer(driving))
    for master, name, connections in module.instances:
        full_name = prefix + name
        if master in modules:
            child = modules[master]
            child_map = {}
            record = {}
            for pin, tokens in connections:
                span = child.ranges.get(pin)
                pin_bits = bus_bits(pin, *span) if span else [pin]
                bits = [outer(bit) for bit in expression_bits(tokens, module.ranges)] if tokens else []
                for offset, pin_bit in enumerate(reversed(pin_bits)):
                    if offset < len(bits):
                        child_map[pin_bit] = bits[len(bits) - 1 - offset]
            for pin in child.ports:
                span = child.ranges.get(pin)
                for pin_bit in (bus_bits(pin, *span) if span else [pin]):
                    if pin_bit not in child_map:
                        child_map[pin_bit] = f'{full_name}.{pin_bit}'
                    record[pin_bit] = (child.directions.get(pin), child_map[pin_bit])
            netlist.kept[full_name] = record
            expand(modules, child, full_name + '.', child_map, netlist, library, aliases, path)
            continue
        cell = library.get(master)
        if cell is None:
            if connections and any(tokens for _, tokens in connections):
                raise PatchError(f'{path}: cell {full_name} has master {master}, which no liberty file describes')
            cell = LibraryCell(master)
            library[master] = cell
        pins = {}
        for pin, tokens in connections:
            bits = [outer(bit) for bit in expression_bits(tokens, module.ranges)] if tokens else []
            if pin in cell.buses:
                names = cell.buses[pin] or bus_bits(pin, len(bits) - 1, 0)
                for offset, pin_bit in enumerate(reversed(names)):
                    pins[pin_bit] = bits[len(bits) - 1 - offset] if offset < len(bits) else None
            else:
                if pin not in cell.directions:
                    raise PatchError(f'{path}: cell {full_name} ({master}) has no pin {pin}')
                pins[pin] = bits[-1] if bits else None
        if full_name in netlist.cells:
            raise PatchError(f'{path}: two cells are named {full_name}')
        netlist.cells[full_name] = Cell(full_name, master, pins, cell)


def make_cell(name, master, pins, library):
    return Cell(name, master, pins, library[master])


# simulation

def random_value(seed, key, width):
    digest = hashlib.shake_256(f'{seed}/{key}'.encode()).digest(width // 8)
    return int.from_bytes(digest, 'little')


class Simulation:
    def __init__(self, netlist, width, seed, held_low, cuts=None, scoped=None, extra=()):
        self.netlist = netlist
        self.base_width = width
        self.extra = list(extra)
        self.extra_seeds = sorted({item[0] for item in self.extra})
        self.width = width + len(self.extra)
        self.mask = (1 << self.width) - 1
        self.seed = seed
        self.held_low = held_low
        self.cuts = cuts or {}
        self.scoped = scoped or {}
        self.values = {}
        self.driven = {}
        self.clock_nets = set()
        self.clock_cells = set()
        self.run()

    def random(self, key):
        # patterns on which an earlier verification saw a difference are appended above the random ones
        value = random_value(self.seed, key, self.base_width)
        if self.extra:
            samples = {seed: random_value(seed, key, self.base_width) for seed in self.extra_seeds}
            bits = 0
            for offset, (seed, position) in enumerate(self.extra):
                if samples[seed] >> position & 1:
                    bits |= 1 << offset
            value |= bits << self.base_width
        return value

    def pattern(self, position):
        if position < self.base_width:
            return (self.seed, position)
        return self.extra[position - self.base_width]

    def assign(self, net, value):
        if net in self.cuts:
            self.driven[self.cuts[net]] = value
            value = self.random('cut:' + self.cuts[net])
        self.values[net] = value

    def run(self):
        netlist = self.netlist
        mask = self.mask
        driver, readers, port_readers = netlist.index()
        values = self.values
        cuts = self.cuts
        values[CONSTANT[0]] = 0
        values[CONSTANT[1]] = mask
        for net, (key, _) in self.scoped.items():
            values[net] = self.random('cut:' + key)
        self.trace_clocks(driver)
        for name in netlist.inputs:
            net = netlist.port_net[name]
            base = BIT_NAME.sub(r'\1', name)
            if base in self.held_low or name in self.held_low or net in self.clock_nets:
                self.assign(net, 0)
            else:
                self.assign(net, self.random('input:' + name))
        logic = []
        register_key = netlist.register_keys()[0]
        for cell in netlist.cells.values():
            library = cell.library
            kind = library.kind
            if kind == 'register':
                state = self.random('register:' + register_key[cell.name])
                states = {library.state_names[0]: state}
                if len(library.state_names) > 1:
                    states[library.state_names[1]] = mask ^ state
                for pin, function in library.functions.items():
                    net = cell.pins.get(pin)
                    if net is not None:
                        self.assign(net, function.evaluate(*[states.get(name, 0) for name in function.variables],
                                                           mask))
            elif kind == 'macro':
                for pin in library.outputs():
                    net = cell.pins.get(pin)
                    if net is not None:
                        self.assign(net, self.random(f'macro:{cell.name}/{pin}'))
            elif kind == 'clock_gate':
                for pin in library.outputs():
                    net = cell.pins.get(pin)
                    if net is not None:
                        self.assign(net, 0)
            elif kind in ('logic', 'tie'):
                logic.append(cell)
        for cell in self.order(logic, driver):
            pins = cell.pins
            for pin, function in cell.library.functions.items():
                net = pins.get(pin)
                if net is None:
                    continue
                arguments = []
                for name in function.variables:
                    source = pins.get(name)
                    arguments.append(values.get(source, 0) if source is not None else 0)
                arguments.append(mask)
                if net in cuts:
                    self.assign(net, function.evaluate(*arguments))
                else:
                    values[net] = function.evaluate(*arguments)
        for key, real in self.scoped.values():
            self.driven[key] = values.get(real, 0)

    def order(self, logic, driver):
        cells = self.netlist.cells
        pending = {}
        waiting = defaultdict(list)
        ready = deque()
        for cell in logic:
            count = 0
            for pin, net in cell.pins.items():
                if net is None or cell.library.directions.get(pin) == 'output':
                    continue
                source = driver.get(net)
                if source and source[0] is not None and cells[source[0]].library.kind == 'logic':
                    count += 1
                    waiting[source[0]].append(cell)
            pending[cell.name] = count
            if count == 0:
                ready.append(cell)
        order = []
        while ready:
            cell = ready.popleft()
            order.append(cell)
            for follower in waiting.get(cell.name, ()):
                pending[follower.name] -= 1
                if pending[follower.name] == 0:
                    ready.append(follower)
        if len(order) != len(logic):
            looped = sorted(name for name, count in pending.items() if count > 0)
            raise PatchError(f'{self.netlist.source}: combinational loop through {len(looped)} cells, '
                             f'such as {", ".join(looped[:5])}')
        return order

    def trace_clocks(self, driver):
        cells = self.netlist.cells
        work = []
        for cell in cells.values():
            for pin in cell.library.clock_pins:
                net = cell.pins.get(pin)
                if net is not None:
                    work.append(net)
        while work:
            net = work.pop()
            if net is None or net in self.clock_nets or net in CONSTANT.values():
                continue
            self.clock_nets.add(net)
            source = driver.get(net)
            if not source or source[0] is None:
                continue
            cell = cells[source[0]]
            library = cell.library
            if library.kind == 'clock_gate':
                self.clock_cells.add(cell.name)
                work.extend(cell.pins.get(pin) for pin in library.clock_pins)
            elif library.buffer_input or library.inverter_input:
                self.clock_cells.add(cell.name)
                work.append(cell.pins.get(library.buffer_input or library.inverter_input))

    def toggles(self, net):
        value = self.values.get(net, 0)
        ones = value.bit_count()
        return min(ones, self.width - ones)


def sink_table(netlist, simulation, ignored_outputs):
    values = simulation.values
    sinks = {}
    register_key = netlist.register_keys()[0]
    for cell in netlist.cells.values():
        library = cell.library
        if library.kind == 'register':
            for role, function in library.state.items():
                arguments = [values.get(cell.pins.get(name), 0) for name in function.variables]
                sinks[('register', register_key[cell.name], role)] = function.evaluate(*arguments, simulation.mask)
        elif library.kind == 'clock_gate' and library.enable_pin:
            sinks[('clock_gate', cell.name, library.enable_pin)] = values.get(cell.pins.get(library.enable_pin), 0)
        elif library.kind == 'macro':
            for pin in library.inputs():
                if pin not in library.clock_pins:
                    sinks[('macro', cell.name, pin)] = values.get(cell.pins.get(pin), 0)
    for name in netlist.outputs:
        if BIT_NAME.sub(r'\1', name) in ignored_outputs or name in ignored_outputs:
            continue
        sinks[('output', name, '')] = values.get(netlist.port_net[name], 0)
    for key, value in simulation.driven.items():
        sinks[('cut', key, '')] = value
    return sinks


def sink_pin(netlist, key):
    kind, name, role = key
    if kind == 'output':
        return None, name
    if kind == 'register':
        name = netlist.register_keys()[1].get(name, name)
        return name, netlist.cells[name].library.role_pins.get(role)
    return name, role


def describe_sink(key, ports=None):
    kind, name, role = key
    if kind == 'output':
        return f'output {name}'
    if kind == 'cut':
        labels = ports[name].labels if ports and name in ports else [name]
        return f'port {", ".join(labels)}'
    return f'{kind} {name} {role}'


def compare_sinks(base_sinks, changed_sinks):
    differing = []
    missing = []
    for key, value in changed_sinks.items():
        if key not in base_sinks:
            missing.append(key)
        elif base_sinks[key] != value:
            differing.append(key)
    return sorted(differing), sorted(missing)


# kept module boundary

class Port:
    def __init__(self, path, bit, direction, reference, changed):
        self.labels = [f'{path}.{bit}']
        self.scopes = [path + '.'] if direction == 'input' else []
        self.direction = direction
        self.reference = reference
        self.changed = changed
        self.base = None
        self.found = None


def locate_boundary(base, reference, changed, width, options):
    held_low = set(options.hold_low)
    base_plain = Simulation(base, width, options.seed, held_low)
    reference_plain = Simulation(reference, width, options.seed, held_low)
    minimum = max(1, int(options.min_toggle * width))
    driver = reference.index()[0]
    ports = {}
    dropped = set()
    for path in sorted(set(reference.kept) & set(changed.kept)):
        new_ports = changed.kept[path]
        for bit, (direction, net) in reference.kept[path].items():
            if bit not in new_ports or direction not in ('input', 'output'):
                continue
            source = driver.get(net)
            if net in CONSTANT.values() or net in reference_plain.clock_nets or not source or source[0] is None:
                continue
            if reference.cells[source[0]].library.kind != 'logic':
                continue
            if net in ports:
                port = ports[net]
                port.labels.append(f'{path}.{bit}')
                if port.changed != new_ports[bit][1]:
                    dropped.add(net)
                if direction == 'output':
                    port.direction = 'output'
                    port.scopes = []
                elif port.direction == 'input':
                    port.scopes.append(path + '.')
                continue
            ports[net] = Port(path, bit, direction, net, new_ports[bit][1])
    base_driver = base.index()[0]
    signature_index = None
    for key, port in ports.items():
        value = reference_plain.values.get(port.reference)
        if base_plain.values.get(port.reference) == value and port.reference in base_driver:
            port.base, port.found = port.reference, 'name'
            continue
        if options.signature_lookup and reference_plain.toggles(port.reference) >= minimum:
            if signature_index is None:
                signature_index = defaultdict(list)
                for net, item in base_plain.values.items():
                    if net in base_driver and net not in base_plain.clock_nets and net not in CONSTANT.values():
                        signature_index[item].append(net)
            matches = signature_index.get(value, [])
            if matches:
                port.base, port.found = min(matches, key=lambda net: (net != port.reference, net)), 'signature'
                continue
        port.found = 'nowhere'
    for side in ('changed', 'base'):
        owners = defaultdict(list)
        for key, port in ports.items():
            if key not in dropped and getattr(port, side) is not None:
                owners[getattr(port, side)].append(key)
        for keys in owners.values():
            if len(keys) > 1:
                if side == 'changed':
                    dropped.update(keys)
                else:
                    for key in keys:
                        ports[key].base, ports[key].found = None, 'ambiguous'
    return {key: port for key, port in ports.items() if key not in dropped}


def cut_map(ports, side, moved=None):
    cuts = {}
    for key, port in ports.items():
        net = moved.get(key, port.base) if (side == 'base' and moved) else getattr(port, side)
        if net is not None:
            cuts[net] = key
    return cuts


def simulate_cut(netlist, ports, side, width, seed, held_low, moved=None, origin=None, extra=()):
    # an input port is cut for the readers inside its module only, because outside the module the
    # changed netlist may read the same function from another net
    origin = origin or {}
    driver, readers, _ = netlist.index()
    cuts = {}
    scoped = {}
    rewired = {}
    for net, key in cut_map(ports, side, moved).items():
        if net not in driver:
            continue
        port = ports[key]
        if not port.scopes:
            cuts[net] = key
            continue
        virtual = f'cut:{key}'
        scoped[virtual] = (key, net)
        for cell_name, pin in readers.get(net, ()):
            if origin.get(cell_name, cell_name).startswith(tuple(port.scopes)):
                rewired.setdefault(cell_name, {})[pin] = virtual
    view = netlist
    if rewired:
        view = copy_netlist(netlist)
        for cell_name, pins in rewired.items():
            cell = view.cells[cell_name]
            view.cells[cell_name] = Cell(cell.name, cell.master, {**cell.pins, **pins}, cell.library)
    return Simulation(view, width, seed, held_low, cuts, scoped, extra)


def copy_netlist(netlist):
    copy = Netlist(netlist.name)
    for field in ('inputs', 'outputs', 'header', 'declarations', 'vectors', 'kept', 'source'):
        setattr(copy, field, getattr(netlist, field))
    copy.port_net = dict(netlist.port_net)
    copy.cells = dict(netlist.cells)
    return copy


# patch computation

class Patch:
    def __init__(self, prefix):
        self.prefix = prefix
        self.cells = {}
        self.nets = []
        self.reconnects = []
        self.registers = []
        self.clock_roots = {}
        self.removed = []
        self.protected = []
        self.targets = []
        self.moved = {}
        self.origin = {}
        self.notes = []
        self.fixed_sinks = []


class Patcher:
    def __init__(self, context, patch, refused):
        self.context = context
        self.base = context.base
        self.changed = context.changed
        self.library = context.library
        self.options = context.options
        self.patch = patch
        self.refused = refused
        self.base_simulation = context.base_simulation
        self.changed_simulation = context.changed_simulation
        self.ports = context.ports
        self.cut_changed = {port.changed: key for key, port in self.ports.items()}
        self.forbidden = set()
        self.expand_only = set()
        self.memo = {}
        self.reused = {}
        self.pending_registers = []
        self.inverted = {}
        self.used_names = set(self.base.cells) | self.base.nets()
        self.minimum = max(1, int(self.options.min_toggle * self.changed_simulation.width))
        self.forced = dict(self.options.force_match or [])
        self.changed_index = self.changed.index()

    def current_cut(self, key):
        return self.patch.moved.get(key, self.ports[key].base)

    def build_index(self):
        driver = self.base.index()[0]
        simulation = self.base_simulation
        cells = self.base.cells
        index = defaultdict(list)
        for net, value in simulation.values.items():
            if net in CONSTANT.values() or net in simulation.clock_nets or net in self.forbidden:
                continue
            if net not in driver or net in simulation.cuts:
                continue
            if simulation.toggles(net) < self.minimum:
                continue
            index[value].append(net)

        def buffer_depth(net):
            steps = 0
            seen = set()
            while net not in seen:
                seen.add(net)
                source = driver.get(net)
                if not source or source[0] is None:
                    break
                library = cells[source[0]].library
                if not library.buffer_input:
                    break
                net = cells[source[0]].pins.get(library.buffer_input)
                steps += 1
            return steps

        self.depth = {net: buffer_depth(net) for nets in index.values() if len(nets) > 1 for net in nets}
        self.index = index
        self.base_driver = driver

    def fresh(self, name):
        candidate = f'{self.patch.prefix}_{name}'
        suffix = 1
        while candidate in self.used_names:
            candidate = f'{self.patch.prefix}_{name}_{suffix}'
            suffix += 1
        self.used_names.add(candidate)
        return candidate

    def new_net(self, name):
        net = self.fresh(name)
        self.patch.nets.append(net)
        return net

    def add_cell(self, name, master, pins):
        cell = make_cell(name, master, pins, self.library)
        self.patch.cells[name] = cell
        return cell

    def best_match(self, changed_net, value):
        candidates = [net for net in self.index.get(value, ()) if (changed_net, net) not in self.refused]
        if not candidates:
            return None
        cells = self.base.cells

        def rank(net):
            source = self.base_driver.get(net)
            register = source is not None and source[0] is not None and cells[source[0]].library.kind == 'register'
            return (self.full(net), not register, net != changed_net, self.depth.get(net, 0), net)

        return min(candidates, key=rank)

    def full(self, net):
        # A net whose driver is at its fanout limit has no room even for the buffer that the eco stage puts ahead
        # of new loads.
        base = self.context.base
        driver, readers, port_readers = base.index()
        source = driver.get(net)
        if source is None or source[0] is None or source[0] not in base.cells:
            return False
        limit = base.cells[source[0]].library.max_fanout
        return limit is not None and len(readers.get(net, ())) + len(port_readers.get(net, ())) >= limit

    def complement_match(self, changed_net, value):
        return self.best_match(changed_net, self.changed_simulation.mask ^ value)

    def base_name(self, cell_name, kind):
        if kind == 'register':
            key = self.changed.register_keys()[0][cell_name]
            return self.base.register_keys()[1].get(key)
        return cell_name if cell_name in self.base.cells else None

    def base_pin_net(self, cell_name, pin):
        cell = self.base.cells[cell_name]
        if cell.pins.get(pin) is not None:
            return cell.pins[pin]
        if pin in cell.library.directions:
            net = self.new_net(f'{cell_name}_{pin}')
            self.patch.reconnects.append((cell_name, pin, net))
            self.patch.notes.append(f'open pin {cell_name}/{pin} is connected to {net}')
            return net
        return None

    def stop(self, net):
        if net in self.forced:
            self.reused[net] = self.forced[net]
            return self.forced[net]
        if net in CONSTANT.values():
            return None
        if net in self.cut_changed and net not in self.expand_only:
            return self.current_cut(self.cut_changed[net])
        source = self.changed_index[0].get(net)
        if source is None:
            raise PatchError(f'net {net} of the changed netlist has no driver')
        cell_name, pin = source
        if cell_name is None:
            if pin not in self.base.port_net:
                raise PatchError(f'input {pin} of the changed netlist is not a port of the base')
            return self.base.port_net[pin]
        cell = self.changed.cells[cell_name]
        kind = cell.library.kind
        if kind in ('register', 'macro'):
            base_name = self.base_name(cell_name, kind)
            if base_name is None:
                if kind == 'macro':
                    raise PatchError(f'macro {cell_name} exists only in the changed netlist')
                self.new_register(cell)
                return self.memo[net]
            if pin in self.base.cells[base_name].library.directions:
                found = self.base_pin_net(base_name, pin)
                if found is not None:
                    return self.with_room(net, found)
            value = self.changed_simulation.values[net]
            match = self.best_match(net, value)
            if match is not None:
                return match
            other = self.complement_match(net, value)
            if other is not None:
                return self.invert(net, other)
            raise PatchError(f'cannot find output {pin} of {cell_name} in the base')
        if kind == 'clock_gate':
            raise PatchError(f'net {net} is the output of clock gate {cell_name} and is read as data')
        if kind == 'tie' or net in self.expand_only:
            return None
        if self.changed_simulation.toggles(net) < self.minimum:
            return None
        match = self.best_match(net, self.changed_simulation.values[net])
        return match if match is None else self.with_room(net, match)

    def with_room(self, changed_net, base_net):
        # a net at its fanout limit gives way to another with its value or, through a new inverter, its complement
        if not self.full(base_net):
            return base_net
        value = self.changed_simulation.values[changed_net]
        match = self.best_match(changed_net, value)
        if match is not None and not self.full(match):
            return match
        other = self.complement_match(changed_net, value)
        if other is not None and not self.full(other):
            if changed_net not in self.inverted:
                self.inverted[changed_net] = self.invert(changed_net, other)
            return self.inverted[changed_net]
        return base_net

    def invert(self, changed_net, base_net):
        inverter = self.smallest('inverter')
        output = self.new_net(f'{changed_net}_inv')
        library = self.library[inverter]
        self.add_cell(self.fresh(f'inv_{changed_net}'), inverter,
                      {library.inverter_input: base_net, library.outputs()[0]: output})
        self.reused[changed_net] = (base_net, 'inverted')
        return output

    def allowed(self, cell):
        spares = self.context.spare_cells
        return not cell.dont_use and (spares is None or cell.kind != 'logic' or cell.name in spares)

    def smallest(self, kind):
        choices = [cell for cell in self.library.values()
                   if cell.kind == 'logic' and self.allowed(cell)
                   and (cell.inverter_input if kind == 'inverter' else cell.buffer_input)]
        if not choices:
            raise PatchError(f'no {kind} in the liberty files' if self.context.spare_cells is None
                             else f'no {kind} among the cells of the spare set')
        return min(choices, key=lambda cell: (cell.area, cell.name)).name

    def new_register(self, cell):
        if cell.name in self.patch.cells:
            return
        library = cell.library
        pins = {}
        for pin, net in cell.pins.items():
            if library.directions.get(pin) == 'output' and net is not None:
                pins[pin] = self.new_net(net)
                self.memo[net] = pins[pin]
            else:
                pins[pin] = None
        for pin in library.clock_pins:
            net = cell.pins.get(pin)
            if net is not None:
                pins[pin] = self.clock_root(net, cell.name)
                self.patch.clock_roots[(cell.name, pin)] = pins[pin]
        self.patch.cells[cell.name] = Cell(cell.name, cell.master, pins, library)
        self.patch.registers.append(cell.name)
        self.used_names.add(cell.name)
        for pin, net in cell.pins.items():
            if pin in library.clock_pins or library.directions.get(pin) == 'output' or net is None:
                continue
            self.pending_registers.append((cell.name, pin, net))

    def clock_root(self, net, register):
        driver = self.changed_index[0]
        cells = self.changed.cells
        inverted = False
        seen = set()
        while net not in seen:
            seen.add(net)
            source = driver.get(net)
            if source is None:
                break
            cell_name, pin = source
            if cell_name is None:
                if inverted:
                    raise PatchError(f'register {register} is clocked on the inverted clock {pin}')
                return self.base.port_net.get(pin, pin)
            cell = cells[cell_name]
            library = cell.library
            if library.kind == 'clock_gate':
                base_cell = self.base.cells.get(cell_name)
                if base_cell is None:
                    raise PatchError(f'register {register} is clocked by clock gate {cell_name}, which the base lacks')
                return base_cell.pins.get(pin)
            if library.buffer_input:
                net = cell.pins.get(library.buffer_input)
            elif library.inverter_input:
                inverted = not inverted
                net = cell.pins.get(library.inverter_input)
            else:
                break
        raise PatchError(f'cannot trace the clock of register {register} to a port or clock gate')

    def realize(self, root):
        memo = self.memo
        driver = self.changed_index[0]
        cells = self.changed.cells
        stack = [(root, False)]
        while stack:
            net, expanded = stack.pop()
            if net in memo:
                continue
            if not expanded:
                found = self.stop(net)
                if net in memo:
                    continue
                if found is not None:
                    memo[net] = found
                    self.reused.setdefault(net, found)
                    continue
                if net in CONSTANT.values():
                    memo[net] = self.constant(net)
                    continue
                cell = cells[driver[net][0]]
                library = cell.library
                if library.buffer_input:
                    inputs = [cell.pins.get(library.buffer_input)]
                else:
                    inputs = [cell.pins[pin] for pin in library.inputs() if cell.pins.get(pin) is not None]
                missing = [item for item in inputs if item not in memo]
                # one inverter on a base net is cheaper than a copied cone of two or more cells
                if missing and library.kind == 'logic' and not library.buffer_input and net not in self.expand_only \
                        and self.changed_simulation.toggles(net) >= self.minimum \
                        and any(self.stop(item) is None for item in missing if item not in memo):
                    other = self.complement_match(net, self.changed_simulation.values[net])
                    if other is not None:
                        memo[net] = self.invert(net, other)
                        continue
                stack.append((net, True))
                stack.extend((item, False) for item in missing if item not in memo)
                continue
            cell = cells[driver[net][0]]
            library = cell.library
            if library.buffer_input:
                memo[net] = memo[cell.pins[library.buffer_input]]
                continue
            name = self.fresh(cell.name)
            pins = {}
            for pin, item in cell.pins.items():
                if item is None:
                    pins[pin] = None
                elif library.directions.get(pin) == 'output':
                    pins[pin] = self.new_net(item)
                    memo[item] = pins[pin]
                else:
                    pins[pin] = memo[item]
            self.add_cell(name, cell.master, pins)
            self.patch.origin[name] = cell.name
        while self.pending_registers:
            register, pin, net = self.pending_registers.pop()
            self.realize(net)
            self.patch.cells[register].pins[pin] = memo[net]
        return memo[root]

    def constant(self, net):
        value = 1 if net == CONSTANT[1] else 0
        key = ('constant', value)
        if key not in self.memo:
            ties = [cell for cell in self.library.values()
                    if cell.kind == 'tie' and cell.tie_value == value and not cell.dont_use]
            if not ties:
                raise PatchError(f'no tie cell for {value} in the liberty files')
            tie = min(ties, key=lambda cell: (cell.area, cell.name))
            output = self.new_net(f'tie{value}')
            self.add_cell(self.fresh(f'tie{value}'), tie.name, {tie.outputs()[0]: output})
            self.memo[key] = output
        return self.memo[key]

    def move_readers(self, netlist, old, new):
        _, readers, port_readers = netlist.index()
        moved = 0
        for cell_name, pin in readers.get(old, ()):
            if cell_name in self.patch.cells:
                self.patch.cells[cell_name].pins[pin] = new
                continue
            self.patch.reconnects = [item for item in self.patch.reconnects if item[:2] != (cell_name, pin)]
            self.patch.reconnects.append((cell_name, pin, new))
            moved += 1
        for port in port_readers.get(old, ()):
            self.patch.notes.append(f'output {port} reads net {old} and keeps it')
        return moved


def combinational_fanout(netlist, start):
    driver, readers, _ = netlist.index()
    cells = netlist.cells
    seen = set()
    work = list(start)
    while work:
        net = work.pop()
        for cell_name, pin in readers.get(net, ()):
            cell = cells[cell_name]
            if cell.library.kind != 'logic':
                continue
            for output in cell.library.outputs():
                item = cell.pins.get(output)
                if item is not None and item not in seen:
                    seen.add(item)
                    work.append(item)
    return seen


def apply_patch(base, patch, removed=None):
    patched = Netlist(base.name)
    patched.inputs = base.inputs
    patched.outputs = base.outputs
    patched.port_net = dict(base.port_net)
    patched.header = base.header
    patched.declarations = base.declarations
    patched.vectors = base.vectors
    patched.source = 'the patched base'
    cells = dict(base.cells)
    touched = {}
    for name, cell in patch.cells.items():
        cells[name] = touched[name] = Cell(cell.name, cell.master, dict(cell.pins), cell.library)
    for cell_name, pin, net in patch.reconnects:
        if cell_name is None:
            patched.port_net[pin] = net
            continue
        if cell_name not in touched:
            original = cells[cell_name]
            cells[cell_name] = touched[cell_name] = Cell(original.name, original.master, dict(original.pins),
                                                         original.library)
        touched[cell_name].pins[pin] = net
    for name in (patch.removed if removed is None else removed):
        del cells[name]
    patched.cells = cells
    return patched


def protected_cells(base, simulation):
    driver, readers, _ = base.index()
    cells = base.cells
    protected = set(simulation.clock_cells)
    work = []
    for cell in cells.values():
        for pin in cell.library.scan_pins:
            net = cell.pins.get(pin)
            if net is not None:
                work.append(net)
    seen = set()
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        source = driver.get(net)
        if not source or source[0] is None:
            continue
        library = cells[source[0]].library
        if library.buffer_input or library.inverter_input:
            protected.add(source[0])
            work.append(cells[source[0]].pins.get(library.buffer_input or library.inverter_input))
    return protected


def sweep(base, patch, protected):
    patched = apply_patch(base, patch, removed=[])
    driver, readers, port_readers = patched.index()
    cells = patched.cells
    passive = {name for name, cell in cells.items()
               if cell.library.kind == 'other' and not cell.library.outputs() and cell.pins}
    work = []
    for cell_name, pin, net in patch.reconnects:
        if cell_name is None:
            work.append(base.port_net.get(pin))
        elif cell_name in base.cells:
            work.append(base.cells[cell_name].pins.get(pin))
    gone = set()
    removed = []
    kept = []

    def live(net):
        return port_readers.get(net) or any(item[0] not in gone and item[0] not in passive
                                            for item in readers.get(net, ()))

    while work:
        net = work.pop()
        if net is None or net in CONSTANT.values() or live(net):
            continue
        source = driver.get(net)
        if not source or source[0] is None or source[0] in gone or source[0] not in base.cells:
            continue
        cell = cells[source[0]]
        outputs = [cell.pins.get(pin) for pin in cell.library.outputs() if cell.pins.get(pin) is not None]
        if any(live(item) for item in outputs):
            continue
        if cell.library.kind not in ('logic', 'tie') or cell.name in protected:
            if cell.name not in kept:
                kept.append(cell.name)
            continue
        gone.add(cell.name)
        removed.append(cell.name)
        for item in outputs:
            for reader, _ in readers.get(item, ()):
                if reader in passive and reader not in gone:
                    gone.add(reader)
                    removed.append(reader)
        work.extend(cell.pins.get(pin) for pin in cell.library.inputs())
    patch.removed = removed
    patch.protected = kept


class Context:
    pass


def analyse(context):
    options = context.options
    held_low = set(options.hold_low)
    ignored = set(options.ignore_output)
    width, seed, extra = context.width, options.seed, context.extra
    every = context.every_port
    reference_all = simulate_cut(context.reference, every, 'reference', width, seed, held_low, extra=extra)
    changed_all = simulate_cut(context.changed, every, 'changed', width, seed, held_low, extra=extra)
    context.targets = [key for key in every if reference_all.driven.get(key) != changed_all.driven.get(key)]
    ports = {key: port for key, port in every.items() if port.base is not None}
    disagreeing = []
    while True:
        if len(ports) == len(every):
            reference_simulation = reference_all
        else:
            reference_simulation = simulate_cut(context.reference, ports, 'reference', width, seed, held_low,
                                                extra=extra)
        base_simulation = simulate_cut(context.base, ports, 'base', width, seed, held_low, extra=extra)
        wrong = [key for key in ports if base_simulation.driven.get(key) != reference_simulation.driven.get(key)]
        if not wrong:
            # the cuts must leave the base and its own reference equal, or a cut net is not the port it stands for
            mismatch, _ = compare_sinks(sink_table(context.base, base_simulation, ignored),
                                        sink_table(context.reference, reference_simulation, ignored))
            if not mismatch:
                break
            if not ports:
                # with every cut removed the base and its reference are two builds of different sources
                raise PatchError('the base netlist and its reference disagree with no port cut: ' +
                                 ', '.join(describe_sink(key) for key in list(mismatch)[:5]))
            wrong = [key for key, port in ports.items() if port.found == 'signature'] or list(ports)
        for key in wrong:
            disagreeing.append(ports.pop(key))
    if len(ports) == len(every):
        changed_simulation = changed_all
    else:
        changed_simulation = simulate_cut(context.changed, ports, 'changed', width, seed, held_low, extra=extra)
    context.ports = ports
    context.disagreeing = disagreeing
    context.changed_cuts = {port.changed for port in ports.values()}
    context.base_simulation = base_simulation
    context.changed_simulation = changed_simulation
    context.protected = protected_cells(context.base, base_simulation)
    base_sinks = sink_table(context.base, base_simulation, ignored)
    changed_sinks = sink_table(context.changed, changed_simulation, ignored)
    differing, missing = compare_sinks(base_sinks, changed_sinks)
    base_registers = set(context.base.register_keys()[1])
    unsupported = [key for key in missing if key[0] != 'register' or key[1] in base_registers]
    if unsupported:
        raise PatchError('the changed netlist has sinks that the base cannot take: ' +
                         ', '.join(describe_sink(key) for key in unsupported[:5]))
    context.sink_count = len(changed_sinks)
    return differing


def simulate_pair(context, patched, patch, seed):
    # a port moved onto a net that already existed would cut that net's other readers as well, so it stays whole
    driver = patched.index()[0]
    new_nets = set(patch.nets)
    ports = {key: port for key, port in context.ports.items()
             if patch.moved.get(key, port.base) in driver
             and (key not in patch.moved or patch.moved[key] in new_nets)}
    held_low = set(context.options.hold_low)
    base_simulation = simulate_cut(patched, ports, 'base', context.width, seed, held_low, patch.moved, patch.origin,
                                   context.extra)
    changed_simulation = simulate_cut(context.changed, ports, 'changed', context.width, seed, held_low,
                                      extra=context.extra)
    return base_simulation, changed_simulation


def build_patch(context, refused, attempt):
    base = context.base
    every = context.every_port
    patch = Patch(context.options.prefix)
    patcher = Patcher(context, patch, refused)
    targets = [key for key in context.targets if every[key].base is not None]
    patcher.forbidden = combinational_fanout(base, [every[key].base for key in targets])
    patcher.build_index()
    for key in targets:
        patcher.expand_only.add(every[key].changed)
    for key in targets:
        port = every[key]
        net = patcher.realize(port.changed)
        patch.targets.append((key, net))
        if net != port.base:
            patcher.move_readers(base, port.base, net)
            patch.moved[key] = net
    base_registers = base.register_keys()[1]
    changed_keys = context.changed.register_keys()[0]
    for name, cell in context.changed.cells.items():
        if cell.library.kind == 'register' and changed_keys[name] not in base_registers:
            patcher.new_register(cell)
    while patcher.pending_registers:
        register, pin, net = patcher.pending_registers.pop()
        patch.cells[register].pins[pin] = patcher.realize(net)

    sweep(base, patch, context.protected)
    patched = apply_patch(base, patch)
    seeds = [context.options.seed + 2 * attempt - 1, context.options.seed + 2 * attempt]
    verification = verify(context, patched, patch, patcher, seeds[0])
    verification['first'] = list(verification['differing'])
    verification['seeds'] = seeds[:1]
    verification['unfixed'] = []
    if not verification['passed'] and 'error' not in verification:
        unfixed = plain_method(context, patched, patch, patcher, verification)
        patched = apply_patch(base, patch)
        second = verify(context, patched, patch, patcher, seeds[1])
        second['first'] = verification['first']
        second['wrong_matches'] |= verification['wrong_matches']
        second['counterexamples'] = verification['counterexamples'] + second['counterexamples']
        second['seeds'] = seeds
        second['unfixed'] = unfixed
        verification = second
    verification['patched'] = patched
    return patch, verification


def verify(context, patched, patch, patcher, seed):
    result = {'seed': seed, 'passed': False, 'differing': [], 'missing': [], 'wrong_matches': set(),
              'counterexamples': [], 'unseen': []}
    try:
        base_simulation, changed_simulation = simulate_pair(context, patched, patch, seed)
    except PatchError as error:
        result['error'] = str(error)
        return result
    ignored = set(context.options.ignore_output)
    base_sinks = sink_table(patched, base_simulation, ignored)
    changed_sinks = sink_table(context.changed, changed_simulation, ignored)
    result['differing'], result['missing'] = compare_sinks(base_sinks, changed_sinks)
    result['count'] = len(changed_sinks)
    for key in result['differing']:
        difference = base_sinks[key] ^ changed_sinks[key]
        for _ in range(4):
            position = (difference & -difference).bit_length() - 1
            if position < 0:
                break
            result['counterexamples'].append(base_simulation.pattern(position))
            difference &= difference - 1
    for changed_net, base_net in patcher.reused.items():
        if not isinstance(base_net, str) or changed_net in patcher.forced:
            continue
        if changed_net in changed_simulation.cuts or base_net in base_simulation.cuts or \
                changed_net in context.changed_cuts:
            continue
        if base_simulation.values.get(base_net) != changed_simulation.values.get(changed_net):
            result['wrong_matches'].add((changed_net, base_net))
    result['passed'] = not result['differing'] and not result['missing']
    return result


def plain_method(context, patched, patch, patcher, verification):
    changed = context.changed
    base_simulation, _ = simulate_pair(context, patched, patch, context.options.seed)
    patcher.base = patched
    patcher.base_simulation = base_simulation
    patcher.forbidden = set()
    patcher.used_names |= patched.nets()
    patcher.build_index()
    unfixed = []
    keys = verification['differing'] + [key for key in verification['missing'] if key[0] == 'register']
    for key in keys:
        kind, name, role = key
        if kind == 'cut':
            port = context.ports[name]
            if name in patch.moved:
                unfixed.append(key)
                continue
            patcher.expand_only.add(port.changed)
            patcher.memo.pop(port.changed, None)
            net = patcher.realize(port.changed)
            old = patcher.current_cut(name)
            if net == old:
                unfixed.append(key)
                continue
            patcher.move_readers(patched, old, net)
            patch.moved[name] = net
            patch.fixed_sinks.append((key, net))
            continue
        if kind == 'output':
            changed_net = changed.port_net[name]
        else:
            changed_cell, changed_pin = sink_pin(changed, key)
            changed_net = changed.cells[changed_cell].pins.get(changed_pin)
        if changed_net is None:
            unfixed.append(key)
            continue
        net = patcher.realize(changed_net)
        if kind == 'output':
            if context.base.port_net[name] == net:
                unfixed.append(key)
                continue
            fix_output(context.base, patch, patcher, name, net)
        else:
            base_cell, base_pin = sink_pin(patched, key)
            if base_pin is None:
                raise PatchError(f'cannot find the pin of {describe_sink(key)} in the base')
            if base_cell in patch.cells:
                if patch.cells[base_cell].pins.get(base_pin) == net:
                    unfixed.append(key)
                    continue
                patch.cells[base_cell].pins[base_pin] = net
            elif patched.cells[base_cell].pins.get(base_pin) == net:
                # the signatures of the patch build cannot tell the two functions apart
                unfixed.append(key)
                continue
            else:
                patch.reconnects = [item for item in patch.reconnects if item[:2] != (base_cell, base_pin)]
                patch.reconnects.append((base_cell, base_pin, net))
        patch.fixed_sinks.append((key, net))
    patcher.base = context.base
    sweep(context.base, patch, context.protected)
    return unfixed


def fix_output(base, patch, patcher, port, net):
    old = base.port_net[port]
    if old == net:
        return
    driver, readers, port_readers = base.index()
    source = driver.get(old)
    if source is None or source[0] is None:
        raise PatchError(f'output {port} is fed straight from an input and cannot be patched')
    kept = patcher.new_net(f'{old}_base')
    patch.reconnects.append((source[0], source[1], kept))
    for cell_name, pin in readers.get(old, ()):
        patch.reconnects.append((cell_name, pin, kept))
    for other in port_readers.get(old, ()):
        if other != port:
            patch.notes.append(f'output {other} shares net {old} with {port} and keeps the base function')
            patch.reconnects.append((None, other, kept))
    buffer = patcher.smallest('buffer')
    library = patcher.library[buffer]
    patcher.add_cell(patcher.fresh(f'drive_{port}'), buffer,
                     {library.buffer_input: net, library.outputs()[0]: old})


def run(options):
    started = time.time()
    context = Context()
    context.options = options
    context.library = library = load_library(options.liberty)
    context.spare_cells = read_spare_cells(options.spare_plan, library) if options.spare_plan else None
    context.base = base = read_netlist(options.base, library, options.top)
    context.renamed = rename_registers(base, options.register_map) if options.register_map else {}
    context.reference = reference = read_netlist(options.reference, library, options.top)
    context.changed = changed = read_netlist(options.changed, library, options.top)
    context.width = width = max(64, (options.patterns + 63) // 64 * 64)
    timings = [('reading', time.time() - started)]

    context.every_port = locate_boundary(base, reference, changed, width, options)
    context.extra = []
    refused = set()
    attempts = 0
    report = {}
    while True:
        attempts += 1
        differing = analyse(context)
        if attempts == 1:
            report['differing_before'] = differing
            report['sink_count'] = context.sink_count
            timings.append(('boundary and first simulation', time.time() - started))
        patch, verification = build_patch(context, refused, attempts)
        if verification['passed'] and not verification['unfixed']:
            # a changed port that the base lacks must have shown at some sink, or nothing was patched for it
            hidden = [key for key in context.targets if context.every_port[key].base is None]
            if hidden and not patch.fixed_sinks and not patch.targets:
                verification['passed'] = False
                verification['unseen'] = hidden
            break
        counterexamples = [item for item in dict.fromkeys(verification['counterexamples'])
                           if item not in context.extra]
        wrong = verification['wrong_matches'] - refused
        if attempts == 4 or not (counterexamples or wrong):
            break
        context.extra += counterexamples[:64]
        refused |= wrong
    base_registers = set(base.register_keys()[1])
    report.update({
        'cells_base': len(base.cells),
        'cells_changed': len(changed.cells),
        'width': width,
        'ports': context.every_port,
        'cut': context.ports,
        'disagreeing': context.disagreeing,
        'attempts': attempts,
        'refused': sorted(refused),
        'extra': len(context.extra),
        'base_only_registers': sorted(base_registers - set(changed.register_keys()[1])),
        'renamed_registers': sorted((name, base.register_keys()[1][key])
                                    for name, key in changed.register_keys()[0].items()
                                    if key in base_registers and base.register_keys()[1][key] != name),
    })
    timings.append(('patch and verification', time.time() - started))
    report['timings'] = timings
    return patch, verification, report, context


def read_spare_cells(path, library):
    cells = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] != 'cell':
                continue
            if len(words) != 5:
                raise PatchError(f'{path}:{number}: unreadable cell line {line.strip()!r}')
            if words[3] not in library:
                raise PatchError(f'{path}:{number}: {words[3]} is in no liberty file')
            cells.add(words[3])
    if not cells:
        raise PatchError(f'{path}: no cell lines')
    return cells


def outside_spares(patch, spares):
    # a register takes a spare flop whatever its cell, so only the gates must be of the set's cells
    if spares is None:
        return None
    return Counter(cell.master for cell in patch.cells.values()
                   if cell.library.kind == 'logic' and cell.master not in spares)


def rename_registers(netlist, path):
    # a register that an earlier revision put on a spare flop takes its patch name again, so that it pairs with
    # the register of the same name in the synthesized netlists
    renamed = {}
    with open(path) as handle:
        rows = [line.rstrip('\n').split('\t') for line in handle]
    if not rows or rows[0][:4] != ['patch_cell', 'patch_master', 'spare', 'spare_master']:
        raise PatchError(f'{path}: not a table of used spares')
    for row in rows[1:]:
        patch_cell, _, spare, _ = row[:4]
        cell = netlist.cells.get(spare)
        if cell is None:
            raise PatchError(f'{path}: spare {spare} is not in {netlist.source}')
        if cell.library.kind != 'register':
            continue
        if patch_cell in netlist.cells:
            raise PatchError(f'{path}: {patch_cell} is already a cell of {netlist.source}')
        del netlist.cells[spare]
        netlist.cells[patch_cell] = Cell(patch_cell, cell.master, cell.pins, cell.library)
        renamed[patch_cell] = spare
    netlist.cache = None
    netlist.keys = None
    return renamed


def restore_names(patch, netlist, renamed):
    patch.reconnects = [(renamed.get(cell, cell), pin, net) for cell, pin, net in patch.reconnects]
    patch.removed = [renamed.get(name, name) for name in patch.removed]
    if netlist is not None:
        netlist.cells = {renamed.get(name, name): Cell(renamed.get(name, name), cell.master, cell.pins, cell.library)
                         for name, cell in netlist.cells.items()}


# output

def tcl_word(text):
    if text == '':
        return '{}'
    if re.fullmatch(r'[A-Za-z0-9_.:/@+\-]+', text):
        return text
    if '{' in text or '}' in text or '\\' in text:
        return ''.join('\\' + char if char in '{}[]$"\\ ;' else char for char in text)
    return '{' + text + '}'


def write_tcl(path, patch):
    cells = []
    for name, cell in patch.cells.items():
        pins = []
        for pin, net in cell.pins.items():
            if net is None:
                continue
            if (name, pin) in patch.clock_roots:
                pins.append(f'{tcl_word(pin)} {{clock {tcl_word(net)}}}')
            else:
                pins.append(f'{tcl_word(pin)} {tcl_word(net)}')
        cells.append(f'    {{{tcl_word(name)} {cell.master} {{{" ".join(pins)}}}}}')
    reconnects = [f'    {{{tcl_word(cell or "")} {tcl_word(pin)} {tcl_word(net)}}}'
                  for cell, pin, net in patch.reconnects]

    def block(items):
        return '{\n' + '\n'.join(items) + '\n}' if items else '{}'

    lines = [
        'set eco_new_nets {' + ' '.join(tcl_word(net) for net in patch.nets) + '}',
        'set eco_new_cells ' + block(cells),
        'set eco_reconnect ' + block(reconnects),
        'set eco_remove_cells {' + ' '.join(tcl_word(name) for name in patch.removed) + '}',
        'set eco_new_registers {' + ' '.join(tcl_word(name) for name in patch.registers) + '}',
    ]
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def verilog_name(name, vectors):
    if name in CONSTANT.values():
        return name
    if PLAIN_NAME.match(name):
        return name
    match = BIT_NAME.match(name)
    if match and match.group(1) in vectors and PLAIN_NAME.match(match.group(1)):
        return name
    return '\\' + name + ' '


def write_verilog(path, netlist):
    vectors = netlist.vectors
    lines = [f'module {verilog_name(netlist.name, {})} ({", ".join(verilog_name(name, {}) for name in netlist.header)});']
    covered = set(netlist.header)
    for name in netlist.header:
        direction, span = netlist.declarations[name]
        width = f' [{span[0]}:{span[1]}]' if span else ''
        lines.append(f' {direction}{width} {verilog_name(name, {})};')
    for name, span in vectors.items():
        covered.update(bus_bits(name, *span))
        if name not in netlist.declarations:
            lines.append(f' wire [{span[0]}:{span[1]}] {verilog_name(name, {})};')
    for net in sorted(netlist.nets()):
        if net not in covered and net not in CONSTANT.values():
            lines.append(f' wire {verilog_name(net, vectors)};')
    for cell in netlist.cells.values():
        library = cell.library
        parts = []
        written = set()
        for pin, net in cell.pins.items():
            match = BIT_NAME.match(pin)
            if match and match.group(1) in library.buses:
                base = match.group(1)
                if base in written:
                    continue
                written.add(base)
                nets = [cell.pins.get(bit) for bit in library.buses[base]]
                if all(item is None for item in nets):
                    parts.append(f'.{base}()')
                else:
                    items = ', '.join(verilog_name(item, vectors) if item else "1'bz" for item in nets)
                    parts.append(f'.{base}({{{items}}})')
            else:
                parts.append(f'.{pin}({verilog_name(net, vectors) if net else ""})')
        lines.append(f' {cell.master} {verilog_name(cell.name, {})} ({", ".join(parts)});')
    for name in netlist.outputs:
        net = netlist.port_net[name]
        if net != name:
            lines.append(f' assign {verilog_name(name, vectors)} = {verilog_name(net, vectors)};')
    lines.append('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def write_report(path, options, patch, verification, report, context):
    ports = report['ports']
    found = Counter(port.found for port in ports.values())
    lines = [
        f'base       {options.base} ({report["cells_base"]} cells)',
        f'reference  {options.reference}',
        f'changed    {options.changed} ({report["cells_changed"]} cells)',
        f'prefix     {options.prefix}',
        '',
        f'kept module ports: {len(ports)}, found in the base by name {found["name"]}, by signature '
        f'{found["signature"]}, not found {found["nowhere"] + found["ambiguous"]}; cut in the base: '
        f'{len(report["cut"])}',
    ]
    for port in report['disagreeing'][:10]:
        lines.append(f'  not cut: {", ".join(port.labels)} on base net {port.base} ({port.found}), because the '
                     f'base and its reference then differ')
    if len(report['disagreeing']) > 10:
        lines.append(f'  ... {len(report["disagreeing"]) - 10} more not cut')
    lines.append(f'sinks compared: {report["sink_count"]}, differing before the patch: '
                 f'{len(report["differing_before"])}')
    for key in report['differing_before'][:20]:
        lines.append(f'  {describe_sink(key, ports)}')
    if len(report['differing_before']) > 20:
        lines.append(f'  ... {len(report["differing_before"]) - 20} more')
    lines.append('')
    lines.append('targets (kept module ports whose function changed)')
    if not context.targets:
        lines.append('  none')
    done = dict(patch.targets)
    for key in context.targets:
        port = ports[key]
        if key in done:
            lines.append(f'  {", ".join(port.labels)} ({port.direction}): base net {port.base} (found by '
                         f'{port.found}), changed net {port.changed}, readers moved to {done[key]}')
        else:
            lines.append(f'  {", ".join(port.labels)} ({port.direction}): not found in the base, left to the '
                         f'sink fixes')
    if patch.fixed_sinks:
        lines.append(f'sinks fixed one by one after the first verification: {len(patch.fixed_sinks)}')
        for key, net in patch.fixed_sinks[:20]:
            lines.append(f'  {describe_sink(key, ports)} <- {net}')
        if len(patch.fixed_sinks) > 20:
            lines.append(f'  ... {len(patch.fixed_sinks) - 20} more')
    lines.append('')
    lines.append(f'new cells: {len(patch.cells)} (registers {len(patch.registers)}), new nets: {len(patch.nets)}')
    for master, count in sorted(Counter(cell.master for cell in patch.cells.values()).items()):
        lines.append(f'  {master:34s} {count}')
    lines.append(f'removed cells: {len(patch.removed)}')
    for master, count in sorted(Counter(report['removed_masters']).items()):
        lines.append(f'  {master:34s} {count}')
    lines.append(f'reconnected pins: {len(patch.reconnects)}')
    for master, count in sorted(Counter(report['reconnected_masters']).items()):
        lines.append(f'  {master:34s} {count}')
    if patch.registers:
        lines.append('new registers')
        for name in patch.registers:
            clocks = [net for (cell, pin), net in patch.clock_roots.items() if cell == name]
            lines.append(f'  {name} ({patch.cells[name].master}, clock {", ".join(clocks)})')
    if patch.protected:
        lines.append(f'unused after the patch but kept (register, macro, clock or scan cell): '
                     f'{", ".join(patch.protected[:10])}')
    if report['renamed_registers']:
        lines.append(f'registers paired by rtl name across a type suffix: {len(report["renamed_registers"])}')
    if report['base_only_registers']:
        lines.append(f'registers of the base that the changed netlist lacks, kept: '
                     f'{len(report["base_only_registers"])}')
    for note in patch.notes:
        lines.append(f'note: {note}')
    lines.append('')
    lines.append(f'patterns per simulation: {report["width"]} random'
                 + (f' and {report["extra"]} kept from failed verifications' if report['extra'] else '')
                 + f'; seed {options.seed} for the patch, '
                 f'{" and ".join(str(seed) for seed in verification["seeds"])} for the last verification')
    if report['attempts'] > 1:
        lines.append(f'attempts: {report["attempts"]}, reuses refused after verification: {len(report["refused"])}')
    if len(verification['seeds']) > 1:
        lines.append(f'first verification of the last attempt: {len(verification["first"])} sinks differed')
    if verification.get('error'):
        lines.append(f'verification error: {verification["error"]}')
    for key in verification['unfixed']:
        lines.append(f'  no fix found for {describe_sink(key, ports)}')
    for key in verification['unseen']:
        lines.append(f'  {", ".join(ports[key].labels)} changed, but the base lacks this port and no sink of the '
                     f'base showed the change')
    if report['outside_spares'] is not None:
        lines.append('new gates of cells that the spare set lacks: ' + (', '.join(
            f'{master} {count}' for master, count in sorted(report['outside_spares'].items())) or 'none'))
    lines.append(f'sinks differing after the patch: {len(verification["differing"])}')
    for key in verification['differing'][:20]:
        lines.append(f'  {describe_sink(key, ports)}')
    for key in verification['missing'][:20]:
        lines.append(f'  missing in the patched base: {describe_sink(key, ports)}')
    good = passed(verification) and not report['outside_spares']
    lines.append(f'result: {"PASS" if good else "FAIL"}')
    lines.append('')
    for step, seconds in report['timings']:
        lines.append(f'{step} done after {seconds:.1f} s')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def passed(verification):
    return verification['passed'] and not verification['unfixed']


def default_liberty():
    kit = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref')
    platform = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'ihp-sg13g2')
    return [os.path.join(platform, 'lib', 'sg13g2_stdcell_slow_1p08V_125C.lib'),
            os.path.join(kit, 'sg13g2_sram', 'lib', 'RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib'),
            os.path.join(kit, 'sg13g2_sram', 'lib', 'RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib')]


def pair(text):
    if '=' not in text:
        raise argparse.ArgumentTypeError('expected CHANGED_NET=BASE_NET')
    return tuple(text.split('=', 1))


def main(arguments=None):
    parser = argparse.ArgumentParser(description='Functional patch of a routed netlist towards a changed RTL.')
    parser.add_argument('--base', required=True, help='netlist written from the routed database')
    parser.add_argument('--reference', required=True, help='synthesized netlist of the base RTL, kept modules')
    parser.add_argument('--changed', required=True, help='synthesized netlist of the changed RTL, kept modules')
    parser.add_argument('--top', help='top module (default: the one no other module instantiates)')
    parser.add_argument('--liberty', action='append', help='liberty file, repeatable (default: the slow corner '
                        'of the standard cells and both SRAMs)')
    parser.add_argument('--prefix', default='eco', help='prefix of new cell and net names')
    parser.add_argument('--register-map', help="the starting layout's table of used spares, when it is a revision")
    parser.add_argument('--spare-plan', help='plan of the spare cells: each new gate must be of a cell that it lists')
    parser.add_argument('--tcl', help='patch as Tcl lists for the layout script')
    parser.add_argument('--report', help='text report')
    parser.add_argument('--verilog', help='patched base as flat Verilog')
    parser.add_argument('--max-cells', type=int, default=200)
    parser.add_argument('--patterns', type=int, default=16384)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--min-toggle', type=float, default=0.01,
                        help='share of patterns below which a net is never reused')
    # scan_mode stays free: it selects the reset bypass in the rtl itself, and a reuse that only holds with
    # scan_mode low would break the test-mode reset. scan_en, the clock gates' test enable, is held low, which is
    # the function that a capture cycle sees; in shift every register takes its scan input
    parser.add_argument('--hold-low', nargs='*', default=['scan_en'], help='inputs held at 0 (default scan_en)')
    parser.add_argument('--ignore-output', nargs='*', default=['scan_out'])
    parser.add_argument('--no-signature-lookup', dest='signature_lookup', action='store_false',
                        help='find a kept port in the base by the name of its reference net only')
    parser.add_argument('--force-match', type=pair, action='append', metavar='CHANGED_NET=BASE_NET',
                        help='reuse a base net for a changed net whatever their signatures (tests the verification)')
    options = parser.parse_args(arguments)
    if not options.liberty:
        options.liberty = default_liberty()

    try:
        patch, verification, report, context = run(options)
    except PatchError as error:
        print(f'eco_patch: error: {error}', file=sys.stderr)
        return 1

    base = context.base
    report['removed_masters'] = [base.cells[name].master for name in patch.removed]
    report['reconnected_masters'] = [base.cells[cell].master if cell in base.cells else 'output port'
                                     for cell, _, _ in patch.reconnects]
    report['outside_spares'] = outside_spares(patch, context.spare_cells)
    if options.report:
        write_report(options.report, options, patch, verification, report, context)
    if context.renamed:
        restore_names(patch, verification.get('patched'), context.renamed)
    summary = (f'{len(patch.cells)} new cells ({len(patch.registers)} registers), {len(patch.removed)} removed, '
               f'{len(patch.reconnects)} pins reconnected')
    if not passed(verification):
        problems = verification['differing'] + verification['missing'] + verification['unfixed']
        detail = verification.get('error') or ', '.join(describe_sink(key, context.every_port) for key in problems[:5])
        if verification['unseen'] and not problems:
            labels = [label for key in verification['unseen'] for label in context.every_port[key].labels]
            print(f'eco_patch: FAIL: {", ".join(labels[:5])} changed, the base has no net for it and no sink of the '
                  f'base showed the change in {report["width"]} patterns, so nothing could be patched or verified; '
                  'no patch written', file=sys.stderr)
            for path in (options.tcl, options.verilog):
                if path and os.path.exists(path):
                    os.remove(path)
            return 1
        for path in (options.tcl, options.verilog):
            if path and os.path.exists(path):
                os.remove(path)
        print(f'eco_patch: FAIL: {len(problems)} sinks of the patched base differ from the changed netlist '
              f'({detail}); no patch written', file=sys.stderr)
        return 1
    if report['outside_spares']:
        for path in (options.tcl, options.verilog):
            if path and os.path.exists(path):
                os.remove(path)
        outside = report['outside_spares']
        print(f'eco_patch: FAIL: {sum(outside.values())} new gates are of cells that the spare set lacks ('
              + ', '.join(f'{master} {count}' for master, count in sorted(outside.items()))
              + '); no patch written', file=sys.stderr)
        return 1
    if options.tcl:
        write_tcl(options.tcl, patch)
    if options.verilog:
        write_verilog(options.verilog, verification['patched'])
    if len(patch.cells) > options.max_cells:
        print(f'eco_patch: FAIL: {summary}, more than {options.max_cells} new cells', file=sys.stderr)
        return 1
    print(f'eco_patch: verified on {report["width"]} patterns: {summary}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
