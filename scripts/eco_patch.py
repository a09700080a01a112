#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict


class EcoError(Exception):
    pass


def log(message):
    print(message, flush=True)


# liberty reader

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(text):
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith('/*') or token[0] == '\\':
            continue
        tokens.append(token)
    return tokens


def parse_liberty_groups(text, path):
    tokens = liberty_tokens(text)
    root = {'type': 'root', 'args': [], 'attrs': {}, 'groups': []}
    stack = [root]
    i = 0
    count = len(tokens)
    while i < count:
        token = tokens[i]
        if token == '}':
            stack.pop()
            if not stack:
                raise EcoError(f'{path}: unbalanced braces')
            i += 1
            continue
        if token == ';':
            i += 1
            continue
        if i + 1 >= count:
            raise EcoError(f'{path}: unexpected end after {token}')
        following = tokens[i + 1]
        if following == ':':
            # a simple attribute holds one token, and some libraries leave out its semicolon
            if i + 2 >= count:
                raise EcoError(f'{path}: attribute {token} has no value')
            stack[-1]['attrs'][token] = tokens[i + 2].strip('"')
            i += 3
            continue
        if following == '(':
            j = i + 2
            depth = 1
            args = []
            while j < count:
                if tokens[j] == '(':
                    depth += 1
                elif tokens[j] == ')':
                    depth -= 1
                    if depth == 0:
                        break
                args.append(tokens[j])
                j += 1
            if j >= count:
                raise EcoError(f'{path}: unclosed parenthesis after {token}')
            j += 1
            if j < count and tokens[j] == '{':
                arg_text = ''.join(args)
                group = {'type': token, 'args': [a.strip('"') for a in arg_text.split(',')] if arg_text else [],
                         'attrs': {}, 'groups': []}
                stack[-1]['groups'].append(group)
                stack.append(group)
                i = j + 1
            else:
                i = j
            continue
        raise EcoError(f'{path}: cannot parse near "{token} {following}"')
    return root


class CellType:
    def __init__(self, name):
        self.name = name
        self.kind = 'comb'
        self.inputs = []
        self.outputs = {}
        self.clock_pins = set()
        self.buses = {}
        self.next_state = None
        self.clear = None
        self.preset = None
        self.data_pin = None
        self.scan_pins = []
        self.reset_pins = []
        self.evaluate = {}
        self.area = 0.0


# boolean function strings as used in liberty

class Expression:
    def __init__(self, text, where):
        self.text = text
        self.where = where
        self.tokens = self._tokens(text)
        if ''.join(self.tokens).replace('*', '') != re.sub(r'[\s*]+', '', text):
            raise EcoError(f'{where}: cannot read function "{text}"')
        self.position = 0
        self.tree = self._or()
        if self.position != len(self.tokens):
            raise EcoError(f'{where}: cannot parse function "{text}"')

    def _tokens(self, text):
        # a space between two operands is an AND in liberty
        raw = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()^*&+|]|\s+", text)
        tokens = []
        for token in raw:
            if token.isspace():
                tokens.append(' ')
            else:
                tokens.append(token)
        result = []
        for index, token in enumerate(tokens):
            if token != ' ':
                result.append(token)
                continue
            before = result[-1] if result else None
            after = next((t for t in tokens[index + 1:] if t != ' '), None)
            if before and after and (before not in '!(^*&+|') and (after not in ")'^*&+|"):
                result.append('*')
        return result

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def _take(self):
        token = self._peek()
        self.position += 1
        return token

    def _or(self):
        node = self._and()
        while self._peek() in ('+', '|'):
            self._take()
            node = ('or', node, self._and())
        return node

    def _and(self):
        node = self._xor()
        while self._peek() in ('*', '&'):
            self._take()
            node = ('and', node, self._xor())
        return node

    def _xor(self):
        node = self._unary()
        while self._peek() == '^':
            self._take()
            node = ('xor', node, self._unary())
        return node

    def _unary(self):
        token = self._take()
        if token == '!':
            node = ('not', self._unary())
        elif token == '(':
            node = self._or()
            if self._take() != ')':
                raise EcoError(f'{self.where}: missing ")" in "{self.text}"')
        elif token in ('0', '1'):
            node = ('const', int(token))
        elif token and re.match(r'[A-Za-z_]', token):
            node = ('var', token)
        else:
            raise EcoError(f'{self.where}: unexpected "{token}" in "{self.text}"')
        while self._peek() == "'":
            self._take()
            node = ('not', node)
        return node

    def variables(self, node=None):
        node = self.tree if node is None else node
        if node[0] == 'var':
            return {node[1]}
        if node[0] == 'const':
            return set()
        found = set()
        for child in node[1:]:
            found |= self.variables(child)
        return found

    def python(self, names, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == 'var':
            return names[node[1]]
        if kind == 'const':
            return 'M' if node[1] else '0'
        if kind == 'not':
            return f'(M^{self.python(names, node[1])})'
        operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
        return f'({self.python(names, node[1])}{operator}{self.python(names, node[2])})'

    def verilog(self, names, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == 'var':
            return names[node[1]]
        if kind == 'const':
            return "1'b1" if node[1] else "1'b0"
        if kind == 'not':
            return f'(~{self.verilog(names, node[1])})'
        operator = {'and': '&', 'or': '|', 'xor': '^'}[kind]
        return f'({self.verilog(names, node[1])}{operator}{self.verilog(names, node[2])})'


def compile_function(expression, pins):
    names = {pin: f'v[{index}]' for index, pin in enumerate(pins)}
    missing = expression.variables() - set(pins)
    if missing:
        raise EcoError(f'{expression.where}: function uses unknown pins {sorted(missing)}')
    return eval(f'lambda v, M: {expression.python(names)}')


def read_liberty(paths, cells=None):
    cells = {} if cells is None else cells
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise EcoError(f'cannot read liberty {path}: {error}')
        root = parse_liberty_groups(text, path)
        libraries = [g for g in root['groups'] if g['type'] == 'library']
        if not libraries:
            raise EcoError(f'{path}: no library group')
        library = libraries[0]
        bus_types = {}
        for group in library['groups']:
            if group['type'] == 'type':
                attrs = group['attrs']
                bus_types[group['args'][0]] = (int(attrs['bit_from']), int(attrs['bit_to']))
        for group in library['groups']:
            if group['type'] == 'cell':
                cell = build_cell(group, bus_types, path)
                cells[cell.name] = cell
    return cells


def build_cell(group, bus_types, path):
    cell = CellType(group['args'][0])
    where = f'{path}: cell {cell.name}'
    cell.area = float(group['attrs'].get('area', 0) or 0)
    functions = {}
    pin_groups = []
    for child in group['groups']:
        if child['type'] == 'pin':
            pin_groups.append((child['args'][0], child))
        elif child['type'] == 'bus':
            name = child['args'][0]
            bus_type = child['attrs'].get('bus_type')
            if bus_type not in bus_types:
                raise EcoError(f'{where}: bus {name} has unknown bus_type {bus_type}')
            first, last = bus_types[bus_type]
            cell.buses[name] = (first, last)
            direction = child['attrs'].get('direction')
            for index in range(min(first, last), max(first, last) + 1):
                pin_groups.append((f'{name}[{index}]', {'attrs': {'direction': direction}, 'groups': []}))
        elif child['type'] == 'ff':
            cell.kind = 'ff'
            cell.next_state = child['attrs'].get('next_state')
            cell.clear = child['attrs'].get('clear')
            cell.preset = child['attrs'].get('preset')
        elif child['type'] in ('latch', 'statetable', 'memory'):
            if cell.kind == 'comb':
                cell.kind = 'latch'
    if 'clock_gating_integrated_cell' in group['attrs']:
        cell.kind = 'gate'
    for name, pin in pin_groups:
        attrs = pin['attrs']
        direction = attrs.get('direction', '').strip('"')
        if direction == 'input':
            cell.inputs.append(name)
            if attrs.get('clock') == 'true':
                cell.clock_pins.add(name)
        elif direction == 'output':
            functions[name] = attrs.get('function') or attrs.get('state_function')
        elif direction == 'inout':
            cell.outputs[name] = None
    if cell.kind == 'comb':
        for name, function in functions.items():
            if function is None:
                cell.kind = 'macro'
    for name, function in functions.items():
        cell.outputs[name] = function
    if cell.kind == 'ff':
        state = Expression(cell.next_state, where)
        variables = state.variables()
        cell.scan_pins = sorted(v for v in variables if v in ('SCD', 'SCE', 'SE', 'SI'))
        data = sorted(variables - set(cell.scan_pins))
        if len(data) != 1:
            raise EcoError(f'{where}: next_state "{cell.next_state}" has no single data pin')
        cell.data_pin = data[0]
        for attribute in (cell.clear, cell.preset):
            if attribute:
                cell.reset_pins += sorted(Expression(attribute, where).variables())
        for name, function in functions.items():
            if function not in ('IQ', 'IQN'):
                raise EcoError(f'{where}: flip-flop output {name} has function "{function}"')
    if cell.kind == 'comb':
        for name, function in functions.items():
            expression = Expression(function, f'{where} pin {name}')
            cell.evaluate[name] = (compile_function(expression, cell.inputs), expression)
    return cell


def reduced_liberty(source, cell_names, target):
    with open(source) as handle:
        text = handle.read()
    starts = [m.start() for m in re.finditer(r'\n\s*cell\s*\(', text)]
    if not starts:
        raise EcoError(f'{source}: no cells')
    header = text[:starts[0]]
    kept = []
    for start in starts:
        depth = 0
        position = text.index('{', start)
        end = position
        while True:
            character = text[end]
            if character == '{':
                depth += 1
            elif character == '}':
                depth -= 1
                if depth == 0:
                    break
            end += 1
        block = text[start:end + 1]
        name = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)', block).group(1)
        if name in cell_names:
            kept.append(re.sub(r'\n\s*dont_use\s*:\s*true\s*;', '', block))
    found = {re.match(r'\s*cell\s*\(\s*"?([^")\s]+)', block).group(1) for block in kept}
    missing = set(cell_names) - found
    if missing:
        raise EcoError(f'{source}: cells {sorted(missing)} not found')
    with open(target, 'w') as handle:
        handle.write(header + ''.join(kept) + '\n}\n')


# structural verilog reader

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}:;,.=#]",
    re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class VerilogReader:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise EcoError(f'cannot read netlist {path}: {error}')
        self.tokens = []
        position = 0
        for match in VERILOG_TOKEN.finditer(text):
            if match.start() != position:
                line = text.count('\n', 0, position) + 1
                raise EcoError(f'{path}:{line}: cannot read "{text[position:position + 30].strip()}"')
            position = match.end()
            token = match.group(0)
            first = token[0]
            if first.isspace() or token.startswith('//') or token.startswith('/*') or token.startswith('(*'):
                continue
            self.tokens.append(token)
        if position != len(text):
            raise EcoError(f'{path}: cannot read the end of the file')
        self.index = 0
        self.modules = {}
        while self.index < len(self.tokens):
            self.module()

    def fail(self, message):
        near = ' '.join(self.tokens[max(0, self.index - 3):self.index + 5])
        raise EcoError(f'{self.path}: {message} near "{near}"')

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail('unexpected end of file')
        if expected is not None and token != expected:
            self.fail(f'expected "{expected}"')
        self.index += 1
        return token

    @staticmethod
    def name(token):
        return token[1:] if token.startswith('\\') else token

    def module(self):
        self.take('module')
        module = Module(self.name(self.take()))
        if module.name in self.modules:
            self.fail(f'module {module.name} defined twice')
        self.take('(')
        while self.peek() != ')':
            token = self.take()
            if token in ('input', 'output', 'inout'):
                self.fail('ANSI port declarations are not supported')
            if token != ',':
                module.ports.append(self.name(token))
        self.take(')')
        self.take(';')
        while True:
            token = self.peek()
            if token == 'endmodule':
                self.take()
                break
            if token in ('input', 'output', 'inout', 'wire', 'reg', 'tri'):
                self.declaration(module)
            elif token == 'assign':
                self.take()
                while True:
                    left = self.expression()
                    self.take('=')
                    right = self.expression()
                    module.assigns.append((left, right))
                    if self.peek() == ',':
                        self.take()
                        continue
                    break
                self.take(';')
            elif token is None:
                self.fail(f'module {module.name} has no endmodule')
            else:
                self.instance(module)
        self.modules[module.name] = module

    def declaration(self, module):
        kind = self.take()
        if self.peek() in ('wire', 'reg'):
            self.take()
        bits = None
        if self.peek() == '[':
            self.take()
            high = int(self.take())
            self.take(':')
            low = int(self.take())
            self.take(']')
            bits = (high, low)
        while True:
            name = self.name(self.take())
            if kind in ('input', 'output', 'inout'):
                module.directions[name] = kind
            if bits is not None:
                module.ranges[name] = bits
            if self.peek() == ',':
                self.take()
                continue
            break
        self.take(';')

    def expression(self):
        token = self.peek()
        if token == '{':
            self.take()
            if self.peek() and self.peek().isdigit() and self.tokens[self.index + 1] == '{':
                count = int(self.take())
                inner = self.expression()
                self.take('}')
                return ('repeat', count, inner)
            parts = [self.expression()]
            while self.peek() == ',':
                self.take()
                parts.append(self.expression())
            self.take('}')
            return ('concat', parts)
        if "'" in token or token.isdigit():
            self.take()
            return ('const', token)
        name = self.name(self.take())
        if self.peek() == '[':
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ':':
                self.take()
                low = int(self.take())
            self.take(']')
            return ('select', name, high, low)
        return ('name', name)

    def instance(self, module):
        cell_type = self.name(self.take())
        if self.peek() == '#':
            self.fail('parameterized instances are not supported')
        instance_name = self.name(self.take())
        self.take('(')
        connections = {}
        while self.peek() != ')':
            if self.peek() == ',':
                self.take()
                continue
            if self.peek() != '.':
                self.fail(f'instance {instance_name} uses ordered connections')
            self.take('.')
            pin = self.name(self.take())
            self.take('(')
            if self.peek() == ')':
                connections[pin] = None
            else:
                connections[pin] = self.expression()
            self.take(')')
        self.take(')')
        self.take(';')
        module.instances.append((cell_type, instance_name, connections))


def constant_bits(token):
    match = re.match(r"(\d*)'[sS]?([bBhHdDoO])\s*([0-9a-fA-FxXzZ_?]+)", token)
    if not match:
        width = 32
        value = int(token)
        return [(value >> b) & 1 for b in reversed(range(width))]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace('_', '').lower()
    if any(c in 'xz?' for c in digits):
        raise EcoError(f'constant {token} has unknown bits')
    value = int(digits, {'b': 2, 'h': 16, 'd': 10, 'o': 8}[base])
    return [(value >> b) & 1 for b in reversed(range(width))]


CONST_NETS = ('<0>', '<1>')


class Netlist:
    """flat view: cells with pin to net maps, ports by bit"""

    def __init__(self):
        self.cells = {}
        self.inputs = []
        self.outputs = {}
        self.port_order = []
        self.port_ranges = {}
        self.port_directions = {}


def expand_name(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f'{name}[{b}]' for b in range(high, low + step, step)]
    return [name]


def expression_bits(module, expression, where):
    kind = expression[0]
    if kind == 'name':
        return expand_name(module, expression[1])
    if kind == 'select':
        _, name, high, low = expression
        if name not in module.ranges:
            if high == low:
                return [f'{name}[{high}]']
            raise EcoError(f'{where}: part select of undeclared vector {name}')
        step = -1 if high >= low else 1
        return [f'{name}[{b}]' for b in range(high, low + step, step)]
    if kind == 'const':
        return [CONST_NETS[b] for b in constant_bits(expression[1])]
    if kind == 'concat':
        bits = []
        for part in expression[1]:
            bits += expression_bits(module, part, where)
        return bits
    if kind == 'repeat':
        return expression_bits(module, expression[2], where) * expression[1]
    raise EcoError(f'{where}: unknown expression {expression}')


def flatten(reader, library, top=None):
    modules = reader.modules
    used = set()
    for module in modules.values():
        for cell_type, _, _ in module.instances:
            used.add(cell_type)
    if top is None:
        tops = [m for m in modules if m not in used]
        if len(tops) != 1:
            raise EcoError(f'{reader.path}: cannot tell the top module among {sorted(tops)[:5]}')
        top = tops[0]
    netlist = Netlist()
    aliases = {}

    def resolve(net):
        while net in aliases:
            net = aliases[net]
        return net

    def walk(module, prefix, bind, stack):
        def net(bit):
            if bit in CONST_NETS:
                return bit
            if bit in bind:
                return bind[bit]
            return prefix + bit

        for left, right in module.assigns:
            where = f'{reader.path}: module {module.name}'
            left_bits = expression_bits(module, left, where)
            right_bits = expression_bits(module, right, where)
            if len(right_bits) < len(left_bits):
                right_bits = [CONST_NETS[0]] * (len(left_bits) - len(right_bits)) + right_bits
            right_bits = right_bits[len(right_bits) - len(left_bits):]
            for target, source in zip(left_bits, right_bits):
                target_net = resolve(net(target))
                source_net = resolve(net(source))
                if target_net != source_net:
                    if target_net in CONST_NETS:
                        target_net, source_net = source_net, target_net
                    if target_net in CONST_NETS:
                        raise EcoError(f'{where}: assign between two constants')
                    aliases[target_net] = source_net
        for cell_type, instance_name, connections in module.instances:
            where = f'{reader.path}: instance {prefix}{instance_name} of {cell_type}'
            if cell_type in modules:
                child = modules[cell_type]
                if cell_type in stack:
                    raise EcoError(f'{where}: recursive hierarchy')
                child_bind = {}
                for port, expression in connections.items():
                    if port not in child.directions:
                        raise EcoError(f'{where}: module has no port {port}')
                    formal = expand_name(child, port)
                    if expression is None:
                        continue
                    actual = [net(b) for b in expression_bits(module, expression, where)]
                    if len(actual) != len(formal):
                        raise EcoError(f'{where}: port {port} has {len(formal)} bits, connected to {len(actual)}')
                    for f, a in zip(formal, actual):
                        child_bind[f] = a
                walk(child, f'{prefix}{instance_name}/', child_bind, stack | {cell_type})
                continue
            if cell_type not in library:
                raise EcoError(f'{where}: cell type not in the liberty files')
            kind = library[cell_type]
            pins = {}
            for pin, expression in connections.items():
                if expression is None:
                    continue
                bits = [net(b) for b in expression_bits(module, expression, where)]
                if pin in kind.buses:
                    first, last = kind.buses[pin]
                    step = -1 if first >= last else 1
                    names = [f'{pin}[{b}]' for b in range(first, last + step, step)]
                    if len(bits) != len(names):
                        raise EcoError(f'{where}: bus {pin} has {len(names)} bits, connected to {len(bits)}')
                    for name, bit in zip(names, bits):
                        pins[name] = bit
                else:
                    if len(bits) != 1:
                        raise EcoError(f'{where}: pin {pin} connected to {len(bits)} bits')
                    if pin not in kind.inputs and pin not in kind.outputs:
                        raise EcoError(f'{where}: cell has no pin {pin}')
                    pins[pin] = bits[0]
            name = prefix + instance_name
            if name in netlist.cells:
                raise EcoError(f'{where}: instance name used twice')
            netlist.cells[name] = (cell_type, pins)

    top_module = modules[top]
    netlist.top = top
    for port in top_module.ports:
        if port not in top_module.directions:
            raise EcoError(f'{reader.path}: port {port} of {top} has no direction')
        netlist.port_order.append(port)
        netlist.port_directions[port] = top_module.directions[port]
        if port in top_module.ranges:
            netlist.port_ranges[port] = top_module.ranges[port]
    walk(top_module, '', {}, {top})
    for name, (cell_type, pins) in netlist.cells.items():
        for pin, net in pins.items():
            pins[pin] = resolve(net)
    for port in top_module.ports:
        for bit in expand_name(top_module, port):
            if top_module.directions[port] == 'input':
                netlist.inputs.append(bit)
            elif top_module.directions[port] == 'output':
                netlist.outputs[bit] = resolve(bit)
            else:
                raise EcoError(f'{reader.path}: inout port {port} is not supported')
    return netlist


def read_netlist(path, library, top=None):
    start = time.time()
    netlist = flatten(VerilogReader(path), library, top)
    netlist.path = path
    log(f'read {path}: {len(netlist.cells)} cells, {time.time() - start:.1f} s')
    return netlist


# combinational network cut at sequential cells

REGISTER_SUFFIX = re.compile(r'\$_[A-Za-z0-9_]+_$')


def register_key(instance):
    return REGISTER_SUFFIX.sub('', instance)


class Network:
    def __init__(self, netlist, library, hold, skip_prefix=None):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        self.sources = {}
        self.registers = {}
        self.gates = {}
        self.macros = {}
        self.skipped = set()
        for name, (cell_type, pins) in netlist.cells.items():
            kind = library[cell_type]
            for pin, net in pins.items():
                if net in CONST_NETS:
                    continue
                if pin in kind.outputs:
                    if net in self.driver:
                        other = self.driver[net]
                        raise EcoError(f'{netlist.path}: net {net} driven by {other[0]}/{other[1]} and {name}/{pin}')
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for net in netlist.inputs:
            if net in self.driver:
                raise EcoError(f'{netlist.path}: input port {net} is also driven by a cell')
            self.driver[net] = ('<port>', net)
        for name, (cell_type, pins) in netlist.cells.items():
            kind = library[cell_type]
            if skip_prefix and name.startswith(skip_prefix):
                self.skipped.add(name)
            if kind.kind == 'ff':
                if kind.data_pin not in pins:
                    raise EcoError(f'{netlist.path}: flip-flop {name} has no {kind.data_pin} connection')
                self.registers[name] = kind
                for pin, function in kind.outputs.items():
                    if pin in pins:
                        self.sources[pins[pin]] = ('reg', name, function == 'IQN')
            elif kind.kind in ('gate', 'latch'):
                self.gates[name] = kind
                for pin in kind.outputs:
                    if pin in pins:
                        self.sources[pins[pin]] = ('cut', f'{name}/{pin}', False)
            elif kind.kind == 'macro':
                self.macros[name] = kind
                for pin in kind.outputs:
                    if pin in pins:
                        self.sources[pins[pin]] = ('cut', f'{name}/{pin}', False)
        self.hold = {}
        for net, value in hold.items():
            if net not in netlist.inputs:
                raise EcoError(f'{netlist.path}: held input {net} is not an input port')
            self.hold[net] = value
        self.order = self._levelize()

    def _levelize(self):
        library = self.library
        cells = self.netlist.cells
        pending = {}
        ready = []
        for name, (cell_type, pins) in cells.items():
            kind = library[cell_type]
            if kind.kind != 'comb' or not kind.outputs:
                continue
            count = 0
            for pin in kind.inputs:
                net = pins.get(pin)
                if net is None or net in CONST_NETS:
                    continue
                driver = self.driver.get(net)
                if driver and driver[0] != '<port>' and library[cells[driver[0]][0]].kind == 'comb':
                    count += 1
            pending[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            cell_type, pins = cells[name]
            for pin in library[cell_type].outputs:
                net = pins.get(pin)
                if net is None:
                    continue
                for load, _ in self.loads.get(net, ()):
                    if load in pending:
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
        if len(order) != len(pending):
            stuck = sorted(n for n, c in pending.items() if c > 0)[:5]
            raise EcoError(f'{self.netlist.path}: combinational loop through {stuck}')
        return order

    def source_variables(self, keys):
        names = {}
        for net in self.netlist.inputs:
            names[net] = ('in', net)
        for net, (kind, name, inverted) in self.sources.items():
            if kind == 'reg':
                names[net] = ('reg', keys.get(name, 'db:' + name), inverted)
            else:
                names[net] = ('cut', name, inverted)
        return names

    def simulate(self, patterns, keys):
        mask = patterns.mask
        values = {CONST_NETS[0]: 0, CONST_NETS[1]: mask}
        for net, spec in self.source_variables(keys).items():
            if spec[0] == 'in':
                if net in self.hold:
                    values[net] = mask if self.hold[net] else 0
                else:
                    values[net] = patterns.word(('in', net))
            else:
                word = patterns.word(spec[:2])
                values[net] = word ^ mask if spec[2] else word
        library = self.library
        cells = self.netlist.cells
        undriven = set()
        for name in self.order:
            cell_type, pins = cells[name]
            kind = library[cell_type]
            arguments = []
            for pin in kind.inputs:
                net = pins.get(pin)
                if net is None:
                    raise EcoError(f'{self.netlist.path}: input {name}/{pin} is not connected')
                value = values.get(net)
                if value is None:
                    undriven.add(net)
                    value = patterns.word(('undriven', net))
                    values[net] = value
                arguments.append(value)
            for pin, (function, _) in kind.evaluate.items():
                net = pins.get(pin)
                if net is not None:
                    values[net] = function(arguments, mask)
        self.undriven = undriven
        return values


class Patterns:
    """biased random words, generated on demand for each cut variable"""

    def __init__(self, count, seed):
        self.segment = 256
        self.segments = max(1, count // self.segment)
        self.count = self.segments * self.segment
        self.mask = (1 << self.count) - 1
        self.seed = seed
        self.cache = {}
        # a quarter uniform, then a bias shared by every variable (to reach all-ones and
        # all-zeros counter states), then an independent bias for each variable
        self.schemes = []
        shared = [1, -1, 3, -3, 5, -5, 2, -2]
        for index in range(self.segments):
            if index < max(1, self.segments // 4):
                self.schemes.append(0)
            elif index < self.segments // 4 + len(shared) and index < (3 * self.segments) // 4:
                self.schemes.append(shared[(index - self.segments // 4) % len(shared)])
            else:
                self.schemes.append(None)

    def word(self, key):
        value = self.cache.get(key)
        if value is not None:
            return value
        generator = random.Random(f'{self.seed}:{key}')
        word = 0
        bits = self.segment
        for index, scheme in enumerate(self.schemes):
            if scheme is None:
                scheme = generator.choice([0, 1, -1, 2, -2, 4, -4])
            part = generator.getrandbits(bits)
            for _ in range(abs(scheme)):
                if scheme > 0:
                    part |= generator.getrandbits(bits)
                else:
                    part &= generator.getrandbits(bits)
            word |= part << (index * bits)
        self.cache[key] = word
        return word


def clock_path(network, net, where):
    """clock gates on the way from a clock pin to its root port"""
    gates = []
    seen = set()
    cells = network.netlist.cells
    library = network.library
    while True:
        if net in seen:
            raise EcoError(f'{where}: clock path loops')
        seen.add(net)
        driver = network.driver.get(net)
        if driver is None:
            raise EcoError(f'{where}: clock net {net} has no driver')
        if driver[0] == '<port>':
            return net, gates
        cell_type, pins = cells[driver[0]]
        kind = library[cell_type]
        if kind.kind == 'gate':
            gates.append(driver[0])
            clocks = [p for p in kind.clock_pins if p in pins]
            if len(clocks) != 1:
                raise EcoError(f'{where}: clock gate {driver[0]} has no single clock pin')
            net = pins[clocks[0]]
            continue
        if kind.kind == 'comb' and len(kind.inputs) == 1:
            expression = kind.evaluate[driver[1]][1]
            if expression.tree[0] != 'var':
                raise EcoError(f'{where}: clock path has inverting cell {driver[0]}')
            net = pins[kind.inputs[0]]
            continue
        raise EcoError(f'{where}: clock path reaches {cell_type} {driver[0]}, which is not a buffer or clock gate')


def endpoints(network, keys, ignore_outputs):
    """endpoint name to the net that feeds it"""
    points = {}
    cells = network.netlist.cells
    for name, kind in network.registers.items():
        pins = cells[name][1]
        key = keys.get(name, 'db:' + name)
        points[f'reg:{key}:data'] = pins.get(kind.data_pin)
        for pin in kind.reset_pins:
            points[f'reg:{key}:{pin}'] = pins.get(pin, CONST_NETS[1])
    for group in (network.gates, network.macros):
        for name, kind in group.items():
            pins = cells[name][1]
            for pin in kind.inputs:
                if pin in kind.clock_pins or pin not in pins:
                    continue
                points[f'pin:{name}/{pin}'] = pins[pin]
    for port, net in network.netlist.outputs.items():
        if any(port == p or port.startswith(p + '[') for p in ignore_outputs):
            continue
        points[f'out:{port}'] = net
    return points


# exhaustive proof over a small support

def variable_of(network, keys, net):
    """cut variable of a source net, with its inversion"""
    if net in CONST_NETS:
        return None
    if net in network.netlist.inputs:
        if net in network.hold:
            return ('const', network.hold[net])
        return (('in', net), False)
    source = network.sources.get(net)
    if source:
        kind, name, inverted = source
        if kind == 'reg':
            return (('reg', keys.get(name, 'db:' + name)), inverted)
        return (('cut', name), inverted)
    return None


def support(network, keys, nets, limit):
    """cut variables that the nets depend on, or None past the limit"""
    found = set()
    seen = set()
    stack = list(nets)
    cells = network.netlist.cells
    library = network.library
    while stack:
        net = stack.pop()
        if net in seen or net in CONST_NETS:
            continue
        seen.add(net)
        variable = variable_of(network, keys, net)
        if variable is not None:
            if variable[0] != 'const':
                found.add(variable[0])
                if len(found) > limit:
                    return None
            continue
        driver = network.driver.get(net)
        if driver is None:
            found.add(('undriven', net))
            continue
        cell_type, pins = cells[driver[0]]
        for pin in library[cell_type].inputs:
            stack.append(pins[pin])
    return found


def projection_words(variables):
    """truth table columns for every assignment of the variables"""
    count = len(variables)
    size = 1 << count
    words = {}
    for index, variable in enumerate(sorted(variables)):
        run = 1 << index
        word = ((1 << run) - 1) << run
        length = 2 * run
        while length < size:
            word |= word << length
            length *= 2
        words[variable] = word
    return words, (1 << size) - 1


def cone_value(network, keys, net, words, mask, memo):
    cells = network.netlist.cells
    library = network.library
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        if current == CONST_NETS[0]:
            memo[current] = 0
            stack.pop()
            continue
        if current == CONST_NETS[1]:
            memo[current] = mask
            stack.pop()
            continue
        variable = variable_of(network, keys, current)
        if variable is not None:
            if variable[0] == 'const':
                memo[current] = mask if variable[1] else 0
            else:
                word = words[variable[0]]
                memo[current] = word ^ mask if variable[1] else word
            stack.pop()
            continue
        driver = network.driver.get(current)
        if driver is None:
            memo[current] = words[('undriven', current)]
            stack.pop()
            continue
        cell_type, pins = cells[driver[0]]
        kind = library[cell_type]
        missing = [pins[p] for p in kind.inputs if pins[p] not in memo]
        if missing:
            stack += missing
            continue
        function = kind.evaluate[driver[1]][0]
        memo[current] = function([memo[pins[p]] for p in kind.inputs], mask)
        stack.pop()
    return memo[net]


def prove_equal(first, second, limit):
    """first and second are (network, keys, net, inverted); True, False, or None when too wide"""
    variables = set()
    for network, keys, net, _ in (first, second):
        if net in CONST_NETS:
            continue
        found = support(network, keys, [net], limit)
        if found is None:
            return None
        variables |= found
        if len(variables) > limit:
            return None
    words, mask = projection_words(variables)
    values = []
    for network, keys, net, inverted in (first, second):
        value = cone_value(network, keys, net, words, mask, {})
        values.append(value ^ mask if inverted else value)
    return values[0] == values[1]


# patch search

class PatchBuilder:
    def __init__(self, args, library):
        self.args = args
        self.library = library

    def load(self):
        args = self.args
        hold = {}
        for item in args.hold:
            net, _, value = item.partition('=')
            if value not in ('0', '1'):
                raise EcoError(f'--hold {item}: give NAME=0 or NAME=1')
            hold[net] = int(value)
        self.hold = hold
        self.database = read_netlist(args.database, self.library)
        self.new = read_netlist(args.netlist, self.library)
        start = time.time()
        self.db_network = Network(self.database, self.library, hold, args.spare_prefix)
        self.new_network = Network(self.new, self.library, hold)
        log(f'networks: database {len(self.db_network.order)} gates, {len(self.db_network.registers)} flip-flops, '
            f'{len(self.db_network.skipped)} spare cells; new netlist {len(self.new_network.order)} gates, '
            f'{len(self.new_network.registers)} flip-flops ({time.time() - start:.1f} s)')

    def match_registers(self):
        args = self.args
        db_keys = {}
        by_key = {}
        for name in self.db_network.registers:
            if name in self.db_network.skipped:
                continue
            key = register_key(name)
            if key in by_key:
                raise EcoError(f'database registers {by_key[key]} and {name} share the name {key}')
            by_key[key] = name
            db_keys[name] = key
        new_keys = {}
        new_by_key = {}
        for name in self.new_network.registers:
            key = register_key(name)
            if key in new_by_key:
                raise EcoError(f'new netlist registers {new_by_key[key]} and {name} share the name {key}')
            new_by_key[key] = name
            new_keys[name] = key
        self.db_keys = db_keys
        self.new_keys = new_keys
        self.added = sorted(k for k in new_by_key if k not in by_key)
        self.removed = sorted(k for k in by_key if k not in new_by_key)
        log(f'registers: {len(by_key) - len(self.removed)} matched by name, {len(self.added)} new, '
            f'{len(self.removed)} only in the database')
        if len(self.removed) > args.allow_removed:
            shown = ', '.join(self.removed[:5])
            raise EcoError(f'{len(self.removed)} database registers have no match in the new netlist '
                           f'(allowed {args.allow_removed}): {shown}')
        for name in self.removed:
            log(f'  kept without use: {by_key[name]}')
        for name in (set(self.db_network.gates) | set(self.db_network.macros)) - self.db_network.skipped:
            if name not in self.new_network.gates and name not in self.new_network.macros:
                raise EcoError(f'database cell {name} ({self.database.cells[name][0]}) has no match in the new netlist')
        for name in (set(self.new_network.gates) | set(self.new_network.macros)):
            if name not in self.db_network.gates and name not in self.db_network.macros:
                raise EcoError(f'new netlist cell {name} ({self.new.cells[name][0]}) is not in the database, '
                               'and a metal-only change cannot add it')
        self.new_by_key = new_by_key
        self.db_by_key = by_key

        # clock roots and gates must agree for every matched register
        self.clocks = {}
        for key, name in new_by_key.items():
            kind = self.new_network.registers[name]
            pins = self.new.cells[name][1]
            clock_pins = [p for p in kind.clock_pins if p in pins]
            if len(clock_pins) != 1:
                raise EcoError(f'new netlist register {name} has no single clock pin')
            root, gates = clock_path(self.new_network, pins[clock_pins[0]], f'new netlist register {name}')
            self.clocks[key] = (root, gates)
            if key in by_key:
                db_name = by_key[key]
                db_kind = self.db_network.registers[db_name]
                db_pins = self.database.cells[db_name][1]
                db_clock = [p for p in db_kind.clock_pins if p in db_pins]
                db_root, db_gates = clock_path(self.db_network, db_pins[db_clock[0]], f'database register {db_name}')
                if db_root != root or db_gates != gates:
                    raise EcoError(f'register {key} is clocked by {db_root} through {db_gates} in the database '
                                   f'and by {root} through {gates} in the new netlist')

    def forbidden_nets(self):
        """clock nets, scan path nets and spare cell nets are never reused"""
        network = self.db_network
        cells = self.database.cells
        library = self.library
        forbidden = set()
        clock_pins = []
        for name, (cell_type, pins) in cells.items():
            kind = library[cell_type]
            for pin in kind.clock_pins:
                if pin in pins:
                    clock_pins.append(pins[pin])
        stack = list(clock_pins)
        while stack:
            net = stack.pop()
            if net in forbidden or net in CONST_NETS:
                continue
            forbidden.add(net)
            driver = network.driver.get(net)
            if not driver or driver[0] == '<port>':
                continue
            cell_type, pins = cells[driver[0]]
            kind = library[cell_type]
            if kind.kind == 'comb':
                stack += [pins[p] for p in kind.inputs if p in pins]
            elif kind.kind == 'gate':
                stack += [pins[p] for p in kind.clock_pins if p in pins]
        clock_count = len(forbidden)

        # a net is on the scan path when all of its loads are scan inputs or cells on the scan path
        scan = set()
        changed = True
        candidates = set()
        for name, kind in network.registers.items():
            for pin in kind.scan_pins:
                net = cells[name][1].get(pin)
                if net is not None:
                    candidates.add(net)
        while changed:
            changed = False
            for net in list(candidates):
                if net in scan or net in network.sources:
                    continue
                on_path = True
                for load, pin in network.loads.get(net, ()):
                    kind = library[cells[load][0]]
                    if kind.kind == 'ff' and pin in kind.scan_pins:
                        continue
                    if kind.kind == 'comb':
                        outputs = [cells[load][1].get(p) for p in kind.outputs]
                        if all(o in scan for o in outputs if o):
                            continue
                    on_path = False
                    break
                for port, port_net in self.database.outputs.items():
                    if port_net == net and not any(port == p or port.startswith(p + '[') for p in self.args.ignore_output):
                        on_path = False
                if on_path:
                    scan.add(net)
                    changed = True
                    driver = network.driver.get(net)
                    if driver and driver[0] != '<port>':
                        cell_type, pins = cells[driver[0]]
                        if library[cell_type].kind == 'comb':
                            candidates |= {pins[p] for p in library[cell_type].inputs if p in pins}
        forbidden |= scan
        for name in network.skipped:
            for pin, net in cells[name][1].items():
                if pin in library[cells[name][0]].outputs:
                    forbidden.add(net)
        log(f'never reused: {clock_count} clock nets, {len(scan)} scan path nets, spare cell outputs')
        return forbidden

    def find_differences(self, patterns):
        start = time.time()
        self.db_values = self.db_network.simulate(patterns, self.db_keys)
        self.new_values = self.new_network.simulate(patterns, self.new_keys)
        log(f'simulated {patterns.count} patterns ({time.time() - start:.1f} s)')
        self.db_points = endpoints(self.db_network, self.db_keys, self.args.ignore_output)
        self.new_points = endpoints(self.new_network, self.new_keys, self.args.ignore_output)
        differing = []
        compared = 0
        for point, net in sorted(self.new_points.items()):
            if point.startswith('reg:'):
                key = point.split(':')[1]
                if key not in self.db_by_key:
                    continue
            if point not in self.db_points:
                raise EcoError(f'endpoint {point} of the new netlist is not in the database')
            compared += 1
            if value_of(self.new_values, net, patterns) != value_of(self.db_values, self.db_points[point], patterns):
                differing.append(point)
        self.differing = differing
        log(f'endpoints: {compared} compared, {len(differing)} differ')
        return differing

    def index_database(self, forbidden):
        mask = self.patterns.mask
        index = defaultdict(list)
        for net, value in self.db_values.items():
            if net in forbidden or net in CONST_NETS or value == 0 or value == mask:
                continue
            if net in self.db_network.undriven:
                continue
            index[value].append(net)
        self.index = index

    def ranked(self, candidates, wanted_name):
        network = self.db_network
        cells = self.database.cells

        def score(net):
            driver = network.driver.get(net)
            is_register = bool(driver and driver[0] != '<port>' and self.library[cells[driver[0]][0]].kind == 'ff')
            same = net == wanted_name and not re.search(r'(^|/)(_\d+_|net\d+)$', net)
            is_port = net in self.database.inputs or net in self.database.outputs.values()
            return (is_register, not is_port, len(network.loads.get(net, ())), same, -len(net), net)

        return sorted(candidates, key=score, reverse=True)

    def build(self):
        """walk each differing cone in the new netlist back to nets that the database has"""
        mask = self.patterns.mask
        limit = self.args.proof_limit
        new_network = self.new_network
        cells = self.new.cells
        library = self.library
        boundary = {}
        logic = {}
        reused = {}
        needed = []
        self.alternatives = {}
        self.proofs = {'proven': 0, 'disproven': 0, 'screened': 0}

        def proven(net, db_net, inverted):
            if db_net in CONST_NETS:
                second = (new_network, self.new_keys, db_net, inverted)
            else:
                second = (self.db_network, self.db_keys, db_net, inverted)
            result = prove_equal((new_network, self.new_keys, net, False), second, limit)
            if result is None:
                self.proofs['screened'] += 1
                return True
            self.proofs['proven' if result else 'disproven'] += 1
            return result

        def classify(net):
            if net in boundary or net in logic:
                return
            value = self.new_values[net]
            source = new_network.sources.get(net)
            if source and source[0] == 'reg':
                key = self.new_keys[source[1]]
                if key in self.added:
                    if key not in needed:
                        needed.append(key)
                    boundary[net] = ('flop', key, source[2])
                    return
            if value == 0 or value == mask:
                constant = CONST_NETS[1 if value else 0]
                if proven(net, constant, False):
                    boundary[net] = ('const', 1 if value else 0)
                    return
            for inverted, wanted in ((False, value), (True, value ^ mask)):
                candidates = self.index.get(wanted)
                if not candidates:
                    continue
                ranked = self.ranked(candidates, net)
                for position, chosen in enumerate(ranked[:8]):
                    if proven(net, chosen, inverted):
                        boundary[net] = ('net', chosen, inverted)
                        reused[chosen] = net
                        # equal nets elsewhere let the physical stage take the nearest one
                        others = [n for n in ranked[position + 1:position + 17] if n != chosen]
                        self.alternatives[chosen] = [n for n in others if prove_equal(
                            (self.db_network, self.db_keys, chosen, False),
                            (self.db_network, self.db_keys, n, False), limit)]
                        return
            driver = new_network.driver.get(net)
            if driver is None:
                raise EcoError(f'new netlist net {net} has no driver')
            if driver[0] == '<port>' or source:
                raise EcoError(f'new netlist net {net} ({driver[0]}) has no equal net in the database')
            logic[net] = driver[0]

        roots = {}
        for point in self.differing:
            roots[point] = self.new_points[point]
        stack = list(roots.values())
        self.new_flops = {}
        while True:
            while stack:
                net = stack.pop()
                if net in boundary or net in logic:
                    continue
                classify(net)
                if net in logic:
                    cell_type, pins = cells[logic[net]]
                    for pin in library[cell_type].inputs:
                        stack.append(pins[pin])
            fresh = [key for key in needed if key not in self.new_flops]
            if not fresh:
                break
            for key in fresh:
                name = self.new_by_key[key]
                kind = new_network.registers[name]
                pins = cells[name][1]
                if len(kind.reset_pins) != 1:
                    raise EcoError(f'new register {name} has {len(kind.reset_pins)} reset pins; spares have one')
                root, gates = self.clocks[key]
                flop = {'register': name, 'domain': root, 'gates': gates, 'data': pins[kind.data_pin],
                        'resets': {pin: pins.get(pin, CONST_NETS[1]) for pin in kind.reset_pins}, 'enables': []}
                for gate in gates:
                    gate_kind = library[cells[gate][0]]
                    enables = [cells[gate][1][p] for p in gate_kind.inputs if p not in gate_kind.clock_pins]
                    flop['enables'].append(enables)
                    stack += enables
                self.new_flops[key] = flop
                roots[f'reg:{key}:data'] = flop['data']
                for pin, net in flop['resets'].items():
                    roots[f'reg:{key}:{pin}'] = net
                stack += [flop['data']] + list(flop['resets'].values())
        for index, key in enumerate(sorted(self.new_flops, key=natural_key)):
            self.new_flops[key]['id'] = f'ff{index + 1}'
        self.unused = [key for key in self.added if key not in self.new_flops]
        for key in self.unused:
            log(f'  new register without a load on any endpoint, left out: {self.new_by_key[key]}')
        self.boundary = boundary
        self.logic = logic
        self.roots = roots
        self.reused = reused
        log(f'patch cone: {len(set(logic.values()))} cells of the new netlist, {len(boundary)} boundary nets, '
            f'{len(reused)} database nets reused, {len(self.new_flops)} new registers')
        log(f'matches: {self.proofs["proven"]} proven over their whole support, {self.proofs["disproven"]} '
            f'rejected by the proof, {self.proofs["screened"]} on random patterns only (support over {limit})')

    def write_cone(self, path):
        """the cone as a verilog module for mapping"""
        cells = self.new.cells
        library = self.library
        names = {}
        inputs = {}

        def port(spec):
            key = spec[:2]
            if key not in inputs:
                inputs[key] = f'i{len(inputs)}'
            return inputs[key]

        def wire(net):
            if net in names:
                return names[net]
            spec = self.boundary.get(net)
            if spec and spec[0] == 'const':
                names[net] = "1'b1" if spec[1] else "1'b0"
            elif spec:
                names[net] = f'(~{port(spec)})' if spec[2] else port(spec)
            else:
                names[net] = f'n{len(names)}'
            return names[net]

        body = []
        done = set()
        for net, instance in sorted(self.logic.items()):
            if instance in done:
                continue
            done.add(instance)
            cell_type, pins = cells[instance]
            kind = library[cell_type]
            operands = {pin: wire(pins[pin]) for pin in kind.inputs}
            for pin, (_, expression) in kind.evaluate.items():
                if pin in pins and pins[pin] in self.logic:
                    body.append(f'  assign {wire(pins[pin])} = {expression.verilog(operands)};')
        gated = {f'reg:{key}:data': (key, f) for key, f in self.new_flops.items() if f['enables']}
        outputs = {}
        for point, net in sorted(self.roots.items()):
            name = f'o{len(outputs)}'
            outputs[name] = point
            value = wire(net)
            if point in gated:
                # a gated new register holds its value through a multiplexer, because the spare
                # flip-flop runs on the root clock
                key, flop = gated[point]
                enable = ' & '.join('(' + ' | '.join(wire(n) for n in group) + ')' for group in flop['enables'])
                value = f'({enable}) ? {value} : {port(("flop", key, False))}'
            body.append(f'  assign {name} = {value};')
        wires = sorted({n for n in names.values() if re.fullmatch(r'n\d+', n)}, key=lambda n: int(n[1:]))
        ports = list(inputs.values()) + list(outputs)
        lines = [f'module eco_cone({", ".join(ports)});']
        lines += [f'  input {name};' for name in inputs.values()]
        lines += [f'  output {name};' for name in outputs]
        lines += [f'  wire {name};' for name in wires]
        lines += body
        lines.append('endmodule')
        with open(path, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
        self.cone_inputs = {name: key for key, name in inputs.items()}
        self.cone_outputs = outputs

    def map_cone(self, directory):
        args = self.args
        spare_lib = os.path.join(directory, 'spare_cells.lib')
        reduced_liberty(args.liberty, args.spare_types, spare_lib)
        cone = os.path.join(directory, 'cone.v')
        results = []
        scripts = {
            'default': '',
            'area': ' -script "+strash;ifraig;dch,-f;map,-a;topo"',
        }
        for label, script in scripts.items():
            mapped = os.path.join(directory, f'cone_{label}.v')
            commands = (f'read_verilog {cone}; hierarchy -top eco_cone; proc; opt; techmap; opt -fast; '
                        f'abc -liberty {spare_lib}{script}; opt_clean -purge; write_verilog -noattr {mapped}')
            environment = dict(os.environ, TMPDIR='/tmp')
            run = subprocess.run([args.yosys, '-q', '-p', commands], capture_output=True, text=True, env=environment)
            with open(os.path.join(directory, f'yosys_{label}.log'), 'w') as handle:
                handle.write(run.stdout + run.stderr)
            if run.returncode != 0:
                raise EcoError(f'yosys mapping ({label}) failed, see {directory}/yosys_{label}.log')
            library = read_liberty([spare_lib])
            netlist = flatten(VerilogReader(mapped), library, 'eco_cone')
            netlist.path = mapped
            count = len(netlist.cells)
            depth = mapped_depth(netlist, library)
            results.append((count, depth, label, netlist, library))
            log(f'mapping {label}: {count} cells, depth {depth}')
        results.sort(key=lambda r: (r[0], r[1]))
        count, depth, label, netlist, library = results[0]
        self.mapped = netlist
        self.mapped_library = library
        self.mapped_depth = depth
        log(f'mapping kept: {label}')

    def assemble(self):
        """patch cells and rewires from the mapped cone"""
        netlist = self.mapped
        library = self.mapped_library
        ids = {}
        for index, name in enumerate(sorted(netlist.cells, key=natural_key)):
            ids[name] = f'c{index + 1}'
        drivers = {}
        for name, (cell_type, pins) in netlist.cells.items():
            for pin in library[cell_type].outputs:
                if pin in pins:
                    drivers[pins[pin]] = ids[name]

        def source(net):
            if net == CONST_NETS[0]:
                return {'const': 0}
            if net == CONST_NETS[1]:
                return {'const': 1}
            if net in drivers:
                return {'cell': drivers[net]}
            spec = self.cone_inputs.get(net)
            if spec is None:
                raise EcoError(f'mapped cone net {net} has no driver')
            if spec[0] == 'net':
                return {'net': spec[1]}
            if spec[0] == 'flop':
                return {'cell': self.new_flops[spec[1]]['id']}
            raise EcoError(f'mapped cone input {net} is {spec}')

        new_cells = []
        for name in sorted(netlist.cells, key=natural_key):
            cell_type, pins = netlist.cells[name]
            kind = library[cell_type]
            new_cells.append({'id': ids[name], 'type': cell_type,
                              'inputs': {pin: source(pins[pin]) for pin in kind.inputs},
                              'output': list(kind.outputs)[0]})
        sources = {point: source(netlist.outputs[name]) for name, point in self.cone_outputs.items()}
        flops = []
        for key in sorted(self.new_flops, key=natural_key):
            flop = self.new_flops[key]
            inputs = {'D': sources.pop(f'reg:{key}:data')}
            for pin in flop['resets']:
                inputs['RESET_B'] = sources.pop(f'reg:{key}:{pin}')
            flops.append({'id': flop['id'], 'type': self.args.flop_type, 'register': flop['register'],
                          'domain': flop['domain'], 'inputs': inputs, 'output': 'Q',
                          'gated_by': flop['gates']})
        rewires = []
        for point, spec in sorted(sources.items()):
            rewires.append(self.locate(point, spec))
        buffers = self.port_buffers(flops + new_cells, rewires)
        self.patch = {'database': os.path.abspath(self.args.database),
                      'netlist': os.path.abspath(self.args.netlist),
                      'cells': flops + buffers + new_cells,
                      'rewires': rewires,
                      'reused_nets': sorted({s['net'] for c in flops + new_cells for s in c['inputs'].values() if 'net' in s}
                                            | {r['source']['net'] for r in rewires if 'net' in r['source']}),
                      'alternatives': {net: nets for net, nets in sorted(self.alternatives.items()) if nets},
                      'differing_endpoints': self.differing,
                      'depth': self.mapped_depth}

    def port_buffers(self, cells, rewires):
        """a buffer for each input port that the database leaves unread and the patch reads

        Every port that switches has a buffer beside it, and a port wire that runs to a small gate
        of the patch breaks the antenna rule, since nothing drives it in the block. Each such port
        gets the spare buffer type; the spare stage takes the free one nearest the port."""
        read = set()
        for cell_type, pins in self.database.cells.values():
            kind = self.library.get(cell_type)
            read |= {net for pin, net in pins.items() if kind is None or pin not in kind.outputs}
        read |= set(self.database.outputs.values())
        unread = [net for net in self.database.inputs if net not in read]
        specs = [spec for cell in cells for spec in cell['inputs'].values()]
        specs += [rewire['source'] for rewire in rewires]
        ports = sorted({spec['net'] for spec in specs if spec.get('net') in unread}, key=natural_key)
        buffers = []
        for index, port in enumerate(ports):
            cell_id = f'pb{index + 1}'
            buffers.append({'id': cell_id, 'type': self.args.port_buffer_type, 'inputs': {'A': {'net': port}},
                            'output': 'X', 'port': port})
            for spec in specs:
                if spec.get('net') == port:
                    spec.clear()
                    spec['cell'] = cell_id
        if ports:
            log(f'port buffers: {len(ports)} ports unread in the database, {" ".join(ports)}')
        return buffers

    def locate(self, point, spec):
        """database pin to rewire for an endpoint, moved back over buffers that serve it alone"""
        network = self.db_network
        cells = self.database.cells
        library = self.library
        kind, _, rest = point.partition(':')
        if kind == 'reg':
            key, pin = rest.rsplit(':', 1)
            instance = self.db_by_key[key]
            if pin == 'data':
                pin = network.registers[instance].data_pin
            net = cells[instance][1].get(pin)
            target = {'instance': instance, 'pin': pin}
        elif kind == 'pin':
            instance, pin = rest.rsplit('/', 1)
            net = cells[instance][1].get(pin)
            target = {'instance': instance, 'pin': pin}
        else:
            net = self.database.outputs[rest]
            target = {'port': rest}
        buffers = 0
        while net is not None and net not in CONST_NETS:
            driver = network.driver.get(net)
            if not driver or driver[0] == '<port>' or driver[0] in network.skipped:
                break
            cell_type, pins = cells[driver[0]]
            cell_kind = library[cell_type]
            if cell_kind.kind != 'comb' or len(cell_kind.inputs) != 1:
                break
            if cell_kind.evaluate[driver[1]][1].tree[0] != 'var':
                break
            port_loads = [p for p, n in self.database.outputs.items() if n == net]
            if len(network.loads.get(net, ())) + len(port_loads) != 1:
                break
            target = {'instance': driver[0], 'pin': cell_kind.inputs[0]}
            net = pins[cell_kind.inputs[0]]
            buffers += 1
        target.update({'endpoint': point, 'old_net': net, 'source': spec, 'buffers_kept': buffers})
        return target


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', text)]


def mapped_depth(netlist, library):
    network = Network(netlist, library, {})
    level = {}
    for name in network.order:
        cell_type, pins = netlist.cells[name]
        kind = library[cell_type]
        depth = 0
        for pin in kind.inputs:
            driver = network.driver.get(pins.get(pin))
            if driver and driver[0] in level:
                depth = max(depth, level[driver[0]])
        level[name] = depth + 1
    return max(level.values(), default=0)


# patched database netlist

def escape(net, port_bits):
    if net in port_bits:
        return net
    if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_]*', net):
        return net
    return '\\' + net + ' '


def apply_patch(database, patch, library):
    """database netlist plus patch, in memory"""
    cells = {name: (cell_type, dict(pins)) for name, (cell_type, pins) in database.cells.items()}
    outputs = dict(database.outputs)
    names = {}
    for cell in patch['cells']:
        instance = cell.get('instance') or f'eco_{cell["id"]}'
        names[cell['id']] = instance
    nets = {cell['id']: f'eco_{cell["id"]}_out' for cell in patch['cells']}
    for cell in patch['cells']:
        instance = names[cell['id']]
        if cell['type'] not in library:
            raise EcoError(f'patch cell {cell["id"]} has unknown type {cell["type"]}')
        pins = {}
        for pin, spec in cell['inputs'].items():
            pins[pin] = source_net(spec, nets)
        pins[cell['output']] = nets[cell['id']]
        kind = library[cell['type']]
        if kind.kind == 'ff':
            pins['CLK'] = cell['domain']
            for pin in kind.scan_pins:
                pins[pin] = CONST_NETS[0]
        cells[instance] = (cell['type'], pins)
    for rewire in patch['rewires']:
        net = source_net(rewire['source'], nets)
        if 'port' in rewire:
            # the old driver keeps its loads on a renamed net
            port = rewire['port']
            old = outputs[port]
            renamed = f'{old}$eco_old' if old == port else old
            for cell_type, pins in cells.values():
                for pin, pin_net in pins.items():
                    if pin_net == port:
                        pins[pin] = renamed
            outputs[port] = net
        else:
            instance = rewire['instance']
            if instance not in cells or rewire['pin'] not in cells[instance][1]:
                raise EcoError(f'rewire target {instance}/{rewire["pin"]} is not in the database')
            cells[instance][1][rewire['pin']] = net
    patched = Netlist()
    patched.cells = cells
    patched.inputs = list(database.inputs)
    patched.outputs = outputs
    patched.port_order = database.port_order
    patched.port_ranges = database.port_ranges
    patched.port_directions = database.port_directions
    patched.top = database.top
    patched.path = '<patched>'
    return patched


def source_net(spec, nets):
    if 'net' in spec:
        return spec['net']
    if 'const' in spec:
        return CONST_NETS[int(spec['const'])]
    if 'cell' in spec:
        if spec['cell'] not in nets:
            raise EcoError(f'patch source cell {spec["cell"]} does not exist')
        return nets[spec['cell']]
    raise EcoError(f'patch source {spec} is not understood')


def write_netlist(netlist, library, path):
    port_bits = set(netlist.inputs)
    for port in netlist.port_order:
        if port in netlist.port_ranges:
            high, low = netlist.port_ranges[port]
            step = -1 if high >= low else 1
            port_bits |= {f'{port}[{b}]' for b in range(high, low + step, step)}
        else:
            port_bits.add(port)

    def text(net):
        if net == CONST_NETS[0]:
            return "1'b0"
        if net == CONST_NETS[1]:
            return "1'b1"
        return escape(net, port_bits)

    lines = [f'module {netlist.top} ({", ".join(netlist.port_order)});']
    for port in netlist.port_order:
        bits = netlist.port_ranges.get(port)
        width = f' [{bits[0]}:{bits[1]}]' if bits else ''
        lines.append(f' {netlist.port_directions[port]}{width} {port};')
    wires = set()
    for cell_type, pins in netlist.cells.values():
        wires |= set(pins.values())
    wires |= set(netlist.outputs.values())
    for net in sorted(wires - port_bits - set(CONST_NETS)):
        lines.append(f' wire {escape(net, port_bits)};')
    for name in sorted(netlist.cells):
        cell_type, pins = netlist.cells[name]
        kind = library[cell_type]
        connections = []
        seen = set()
        for pin in sorted(pins):
            base = pin.split('[')[0]
            if base in kind.buses:
                if base in seen:
                    continue
                seen.add(base)
                first, last = kind.buses[base]
                step = -1 if first >= last else 1
                bits = [text(pins.get(f'{base}[{b}]', CONST_NETS[0])) for b in range(first, last + step, step)]
                connections.append(f'.{base}({{{", ".join(bits)}}})')
            else:
                connections.append(f'.{pin}({text(pins[pin])})')
        lines.append(f' {cell_type} {escape(name, set())} ({", ".join(connections)});')
    for port, net in sorted(netlist.outputs.items()):
        if net != port:
            lines.append(f' assign {port} = {text(net)};')
    lines.append('endmodule')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


# check of a patched database against the new netlist

def value_of(values, net, patterns):
    value = values.get(net)
    if value is None:
        value = patterns.word(('undriven', net))
    return value


def verify(patched, new, patch, library, args, seed):
    hold = {}
    for item in args.hold:
        net, _, value = item.partition('=')
        hold[net] = int(value)
    db_network = Network(patched, library, hold, args.spare_prefix)
    new_network = Network(new, library, hold)
    instance_of = {}
    for cell in patch['cells']:
        if 'register' in cell:
            instance = cell.get('instance') or f'eco_{cell["id"]}'
            if instance not in patched.cells:
                raise EcoError(f'patch flip-flop {cell["id"]} ({cell["register"]}) is not in the patched netlist '
                               f'as {instance}; the physical stage must record the spare it used as "instance"')
            instance_of[instance] = register_key(cell['register'])
    db_keys = {}
    for name in db_network.registers:
        if name in instance_of:
            db_keys[name] = instance_of[name]
        elif not name.startswith(args.spare_prefix):
            db_keys[name] = register_key(name)
    new_keys = {name: register_key(name) for name in new_network.registers}
    db_registers = {key: name for name, key in db_keys.items()}
    failures = []
    folded = {}
    unobserved = []
    for name, key in new_keys.items():
        if key not in db_registers:
            # such a register is fine only while no compared endpoint depends on it, and the
            # comparison below shows that, since its state is a variable of its own
            unobserved.append(name)
            continue
        kind = new_network.registers[name]
        pins = new.cells[name][1]
        clock = [p for p in kind.clock_pins if p in pins][0]
        root, gates = clock_path(new_network, pins[clock], f'new netlist register {name}')
        db_name = db_registers[key]
        db_kind = db_network.registers[db_name]
        db_pins = patched.cells[db_name][1]
        db_clock = [p for p in db_kind.clock_pins if p in db_pins]
        if not db_clock:
            failures.append(f'patched register {db_name} has no clock')
            continue
        db_root, db_gates = clock_path(db_network, db_pins[db_clock[0]], f'patched register {db_name}')
        # a spare group's gate counts as a wire once its enable is tied high
        for gate in [g for g in db_gates if g.startswith(args.spare_prefix)]:
            enable = patched.cells[gate][1].get('GATE')
            driver = db_network.driver.get(enable)
            if driver is None or driver[0] == '<port>' or patched.cells[driver[0]][0] != 'sg13g2_tiehi':
                failures.append(f'register {key} is clocked through spare gate {gate}, whose enable is not tied high')
        db_gates = [g for g in db_gates if not g.startswith(args.spare_prefix)]
        if db_name in instance_of and gates and not db_gates:
            folded[key] = (gates, name)
        elif db_root != root or db_gates != gates:
            failures.append(f'register {key} is clocked from {db_root} {db_gates} in the patched netlist '
                            f'and from {root} {gates} in the new netlist')
    patterns = Patterns(args.patterns, seed)
    db_values = db_network.simulate(patterns, db_keys)
    new_values = new_network.simulate(patterns, new_keys)
    mask = patterns.mask
    for name in db_network.registers:
        if name in db_network.skipped and name not in instance_of:
            continue
        for pin in db_network.registers[name].scan_pins:
            net = patched.cells[name][1].get(pin)
            if pin.startswith('SCE') or pin == 'SE':
                if net is not None and db_values.get(net, 0) != 0:
                    failures.append(f'scan enable of {name} is not 0 in functional mode')
    db_points = endpoints(db_network, db_keys, args.ignore_output)
    new_points = endpoints(new_network, new_keys, args.ignore_output)
    expected = {point: value_of(new_values, net, patterns) for point, net in new_points.items()}
    for key, (gates, name) in folded.items():
        enable = mask
        for gate in gates:
            gate_type, gate_pins = new.cells[gate]
            gate_kind = library[gate_type]
            word = 0
            for pin in gate_kind.inputs:
                if pin not in gate_kind.clock_pins:
                    word |= value_of(new_values, gate_pins[pin], patterns)
            enable &= word
        state = patterns.word(('reg', key))
        point = f'reg:{key}:data'
        expected[point] = (enable & expected[point]) | (~enable & mask & state)
    compared = 0
    missing_keys = {new_keys[name] for name in unobserved}
    for point in sorted(new_points):
        if point.startswith('reg:') and point.split(':')[1] in missing_keys:
            continue
        if point not in db_points:
            failures.append(f'endpoint {point} is missing from the patched netlist')
            continue
        compared += 1
        difference = expected[point] ^ value_of(db_values, db_points[point], patterns)
        if difference:
            failures.append(f'endpoint {point} differs on {bin(difference).count("1")} of {patterns.count} patterns')
    for name in sorted(unobserved):
        log(f'verify: register {name} is not in the patched netlist and no endpoint depends on it')

    # the patched endpoints again, over every assignment of their support where it is small enough
    patched_keys = {register_key(c['register']) for c in patch['cells'] if 'register' in c}
    targets = set(patch.get('differing_endpoints', []))
    targets |= {p for p in new_points if p.startswith('reg:') and p.split(':')[1] in patched_keys}
    proven = screened = 0
    for point in sorted(targets):
        if point not in db_points or point not in new_points:
            continue
        if point.startswith('reg:') and point.split(':')[1] in folded and point.endswith(':data'):
            screened += 1
            continue
        result = prove_equal((new_network, new_keys, new_points[point], False),
                             (db_network, db_keys, db_points[point], False), args.proof_limit)
        if result is None:
            screened += 1
        elif result:
            proven += 1
        else:
            failures.append(f'endpoint {point} differs for some assignment of its support')
    log(f'verify: {proven} patched endpoints proven over their whole support, {screened} on random patterns only')
    log(f'verify: {compared} endpoints compared on {patterns.count} fresh patterns, {len(failures)} failures')
    return failures


# commands

def summary_text(patch, times):
    by_type = defaultdict(int)
    for cell in patch['cells']:
        by_type[cell['type']] += 1
    lines = ['eco patch summary', '']
    lines.append(f'database   {patch["database"]}')
    lines.append(f'netlist    {patch["netlist"]}')
    lines.append('')
    lines.append('cells by type')
    for cell_type in sorted(by_type):
        lines.append(f'  {cell_type:20s} {by_type[cell_type]:4d}')
    lines.append(f'  {"total":20s} {sum(by_type.values()):4d}')
    lines.append(f'  logic depth {patch["depth"]}')
    lines.append('')
    lines.append(f'endpoints that differ: {len(patch["differing_endpoints"])}')
    for point in patch['differing_endpoints']:
        lines.append(f'  {point}')
    lines.append('')
    flops = [c for c in patch['cells'] if 'register' in c]
    lines.append(f'new registers: {len(flops)}')
    for cell in flops:
        inputs = ', '.join(f'{pin}={describe(spec)}' for pin, spec in cell['inputs'].items())
        lines.append(f'  {cell["id"]:5s} {cell["register"]} ({cell["domain"]}) {inputs}')
    lines.append('')
    lines.append(f'rewires: {len(patch["rewires"])}')
    for rewire in patch['rewires']:
        target = rewire.get('port') or f'{rewire["instance"]}/{rewire["pin"]}'
        kept = f', {rewire["buffers_kept"]} buffers kept' if rewire['buffers_kept'] else ''
        lines.append(f'  {target} <- {describe(rewire["source"])} (was {rewire["old_net"]}{kept})')
    lines.append('')
    lines.append('logic cells')
    for cell in patch['cells']:
        if 'register' in cell:
            continue
        inputs = ', '.join(f'{pin}={describe(spec)}' for pin, spec in cell['inputs'].items())
        lines.append(f'  {cell["id"]:5s} {cell["type"]:16s} {inputs}')
    lines.append('')
    lines.append(f'database nets reused: {len(patch["reused_nets"])}')
    for net in patch['reused_nets']:
        lines.append(f'  {net}')
    lines.append('')
    lines.append('run time')
    for step, seconds in times:
        lines.append(f'  {step:12s} {seconds:6.1f} s')
    return '\n'.join(lines) + '\n'


def describe(spec):
    if 'net' in spec:
        return spec['net']
    if 'const' in spec:
        return str(spec['const'])
    return spec['cell']


def command_patch(args):
    times = []
    start = time.time()
    library = read_liberty([args.liberty] + args.macro_liberty)
    os.makedirs(args.out, exist_ok=True)
    builder = PatchBuilder(args, library)
    builder.load()
    times.append(('read', time.time() - start))
    mark = time.time()
    builder.match_registers()
    forbidden = builder.forbidden_nets()
    builder.patterns = Patterns(args.patterns, args.seed)
    differing = builder.find_differences(builder.patterns)
    if not differing and not builder.added:
        raise EcoError('the two netlists have equal function at every endpoint; there is nothing to patch')
    builder.index_database(forbidden)
    times.append(('compare', time.time() - mark))
    mark = time.time()
    builder.build()
    builder.write_cone(os.path.join(args.out, 'cone.v'))
    builder.map_cone(args.out)
    builder.assemble()
    times.append(('map', time.time() - mark))
    mark = time.time()
    patch = builder.patch
    patched = apply_patch(builder.database, patch, library)
    patched_path = os.path.join(args.out, 'patched.v')
    write_netlist(patched, library, patched_path)
    reread = read_netlist(patched_path, library)
    failures = verify(reread, builder.new, patch, library, args, args.seed + 1)
    times.append(('self-check', time.time() - mark))
    times.append(('total', time.time() - start))
    with open(os.path.join(args.out, 'patch.json'), 'w') as handle:
        json.dump(patch, handle, indent=1)
    text = summary_text(patch, times)
    with open(os.path.join(args.out, 'summary.txt'), 'w') as handle:
        handle.write(text)
    print(text, end='')
    if failures:
        for failure in failures[:20]:
            print(f'eco_patch: self-check: {failure}', file=sys.stderr)
        raise EcoError(f'self-check of the patched database failed at {len(failures)} points')
    log(f'self-check passed; patch in {args.out}/patch.json')


def command_verify(args):
    library = read_liberty([args.liberty] + args.macro_liberty)
    with open(args.patch) as handle:
        patch = json.load(handle)
    patched = read_netlist(args.patched, library)
    new = read_netlist(args.netlist, library)
    failures = verify(patched, new, patch, library, args, args.seed)
    for failure in failures[:20]:
        print(f'eco_patch: verify: {failure}', file=sys.stderr)
    if failures:
        raise EcoError(f'patched netlist differs from the new netlist at {len(failures)} points')
    log('verify passed')


def main():
    flow_home = os.environ.get('FLOW_HOME', '')
    pdk_root = os.environ.get('PDK_ROOT', '')
    parser = argparse.ArgumentParser(prog='eco_patch.py')
    parser.add_argument('--liberty', default=f'{flow_home}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib')
    parser.add_argument('--macro-liberty', action='append', default=None)
    parser.add_argument('--hold', action='append', default=None, help='input held in functional mode, NAME=0|1')
    parser.add_argument('--ignore-output', action='append', default=None)
    parser.add_argument('--spare-prefix', default='spare_')
    parser.add_argument('--patterns', type=int, default=4096)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--proof-limit', type=int, default=22, help='widest support proven exhaustively')
    commands = parser.add_subparsers(dest='command', required=True)
    patch = commands.add_parser('patch')
    patch.add_argument('--database', required=True)
    patch.add_argument('--netlist', required=True)
    patch.add_argument('--out', required=True)
    patch.add_argument('--allow-removed', type=int, default=0)
    patch.add_argument('--yosys', default='yosys')
    patch.add_argument('--flop-type', default='sg13g2_sdfrbpq_1')
    patch.add_argument('--port-buffer-type', default='sg13g2_buf_8')
    patch.add_argument('--spare-types', default='sg13g2_inv_1,sg13g2_nand2_1,sg13g2_nand3_1,sg13g2_nor2_1,'
                       'sg13g2_xor2_1,sg13g2_xnor2_1,sg13g2_a21oi_1,sg13g2_o21ai_1,sg13g2_mux2_1,sg13g2_buf_8')
    check = commands.add_parser('verify')
    check.add_argument('--patched', required=True)
    check.add_argument('--netlist', required=True)
    check.add_argument('--patch', required=True)
    args = parser.parse_args()
    if args.macro_liberty is None:
        args.macro_liberty = [f'{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib']
    if args.hold is None:
        args.hold = ['scan_en=0']
    if args.ignore_output is None:
        args.ignore_output = ['scan_out']
    if args.command == 'patch':
        args.spare_types = args.spare_types.split(',')
    try:
        if args.command == 'patch':
            command_patch(args)
        else:
            command_verify(args)
    except EcoError as error:
        print(f'eco_patch: error: {error}', file=sys.stderr)
        sys.exit(1)


if __name__ == '__main__':
    main()
