"""Flat gate-level netlists: reading, and simulation of nets on random patterns."""

import glob
import gzip
import hashlib
import re

import numpy as np

OUTPUT_PINS = ('Y', 'QN', 'Q', 'CON', 'SN', 'GCLK', 'H', 'L')
BIASES = [0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97]


def cell_function_name(master):
    return re.sub(r'_ASAP7_75t_(R|L|SL)$', '', master)


def read_netlist(path):
    """Cells as name -> (master, {pin: net}) and assigns as (left, right), with bus pins split by bit."""
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    body = text[text.index(');') + 2:]
    cells = {}
    assigns = []
    ports = {}
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement or statement.startswith(('wire', 'endmodule')):
            continue
        declaration = re.match(r'(input|output|inout)\s+(\[\d+:\d+\]\s*)?(.+)$', statement, re.S)
        if declaration:
            width = declaration.group(2)
            for name in declaration.group(3).split(','):
                name = name.strip().lstrip('\\')
                if width:
                    high, low = [int(x) for x in re.findall(r'\d+', width)]
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports['%s[%d]' % (name, bit)] = declaration.group(1)
                else:
                    ports[name] = declaration.group(1)
            continue
        if statement.startswith('assign'):
            match = re.match(r'assign\s+(.+?)\s*=\s*(.+)$', statement, re.S)
            assigns.append((re.sub(r'\s', '', match.group(1)).lstrip('\\'),
                            re.sub(r'\s', '', match.group(2)).lstrip('\\')))
            continue
        match = re.match(r'(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$', statement, re.S)
        if not match:
            raise ValueError('unread netlist statement: %s' % statement[:80])
        master, name, pins = match.group(1), match.group(2).strip().lstrip('\\'), match.group(3)
        connections = {}
        for pin in re.finditer(r'\.(\w+)\(\s*([^()]*?)\s*\)', pins):
            value = re.sub(r'\s', '', pin.group(2))
            if value.startswith('{'):
                bits = [bit.lstrip('\\') for bit in value[1:-1].split(',')]
                for index, bit in enumerate(bits):
                    connections['%s[%d]' % (pin.group(1), len(bits) - 1 - index)] = bit
            elif value:
                connections[pin.group(1)] = value.lstrip('\\')
        cells[name] = (master, connections)
    return cells, assigns, ports


def read_functions(library_dir):
    """Output pin functions of every cell in the kit's RVT slow Liberty, by cell name without its Vt."""
    functions = {}
    for path in glob.glob(library_dir + '/asap7sc7p5t_*_RVT_SS_*.lib*'):
        opener = gzip.open if path.endswith('.gz') else open
        text = opener(path, 'rt').read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            following = text.find('\n  cell (', cell.end())
            body = text[cell.end():following if following > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
                if function and re.search(r'direction\s*:\s*output', pin.group(2)):
                    outputs[pin.group(1)] = function.group(1)
            if outputs:
                functions[cell_function_name(cell.group(1))] = outputs
    if not functions:
        raise FileNotFoundError('no Liberty functions under %s' % library_dir)
    return functions


def python_expression(function):
    function = function.replace('!', '~').replace('*', '&').replace('+', '|')
    return re.sub(r'\b([A-Z][A-Z0-9]*)\b', r'v["\1"]', function)


class Simulation:
    """Values of nets on random patterns. Ports, register states and SRAM outputs are free variables,
    drawn from their names, so that two netlists of one design share them."""

    def __init__(self, cells, assigns, functions, words, constants):
        self.cells = cells
        self.functions = functions
        self.words = words
        self.constants = constants
        self.alias = dict(assigns)
        self.driver = {}
        for name, (master, connections) in cells.items():
            for pin, net in connections.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
        self.values = {}
        self.compiled = {}

    def kind(self, master):
        name = cell_function_name(master)
        if name.startswith(('DFF', 'SDF')):
            return 'register'
        if name.startswith('fakeram'):
            return 'macro'
        if name.startswith('ICG'):
            return 'clock'
        if name.startswith(('TAPCELL', 'FILLER', 'DECAP')):
            return 'physical'
        return 'logic'

    def is_output(self, master, pin):
        return pin in OUTPUT_PINS or pin.startswith('rd_out')

    def variable(self, key):
        seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], 'little')
        generator = np.random.default_rng(seed)
        bias = generator.choice(BIASES, self.words)
        bits = generator.random((self.words, 64)) < bias[:, None]
        return np.packbits(bits, axis=1, bitorder='little').view(np.uint64).reshape(self.words)

    def state(self, register):
        return self.variable('register:' + register)

    def constant(self, level):
        zeros = np.zeros(self.words, np.uint64)
        return ~zeros if level else zeros

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'h0", "1'b0"):
                self.values[current] = self.constant(0)
            elif current in ("1'h1", "1'b1"):
                self.values[current] = self.constant(1)
            elif current in self.constants:
                self.values[current] = self.constant(self.constants[current])
            elif current in self.alias:
                source = self.alias[current]
                if source not in self.values:
                    stack.append(source)
                    continue
                self.values[current] = self.values[source]
            elif current not in self.driver:
                self.values[current] = self.variable('net:' + current)
            else:
                name, pin = self.driver[current]
                master, connections = self.cells[name]
                kind = self.kind(master)
                if kind == 'register':
                    state = self.state(name)
                    self.values[current] = ~state if pin == 'QN' else state
                elif kind in ('macro', 'clock'):
                    self.values[current] = self.variable('pin:%s/%s' % (name, pin))
                else:
                    inputs = [connections[p] for p in connections if not self.is_output(master, p)]
                    missing = [n for n in inputs if n not in self.values]
                    if missing:
                        stack.extend(missing)
                        continue
                    self.values[current] = self.evaluate(master, pin, connections)
            stack.pop()
        return self.values[net]

    def evaluate(self, master, pin, connections):
        name = cell_function_name(master)
        function = self.functions[name][pin]
        arguments = {p: self.values[n] for p, n in connections.items() if not self.is_output(master, p)}
        for symbol in re.findall(r'\b([A-Z][A-Z0-9]*)\b', function):
            if symbol not in arguments:
                raise KeyError('%s pin %s is unconnected' % (master, symbol))
        key = (name, pin)
        if key not in self.compiled:
            self.compiled[key] = compile(python_expression(function), name, 'eval')
        return np.asarray(eval(self.compiled[key], {'v': arguments}), dtype=np.uint64)

    def register_input(self, name):
        master, connections = self.cells[name]
        return self.value(connections['D'])
