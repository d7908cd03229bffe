#!/usr/bin/env python3
import argparse
import csv
import re
import sys

import numpy as np

from netlist_sim import Simulation, read_functions, read_netlist

WORDS = 256
CONSTANTS = {'scan_en': 0, 'test_mode': 0}
# A clearing write at offset 0x18 is rare on free patterns, so each comparison runs again with the register
# port held at such a write.
CLEARING = dict(CONSTANTS, **{'rg_req': 1, 'rg_write': 1, 'rg_addr[7]': 0, 'rg_addr[6]': 0, 'rg_addr[5]': 0,
                              'rg_addr[4]': 1, 'rg_addr[3]': 1, 'rg_addr[2]': 0})
# An ID read is as rare at the top, so the top's comparison runs again with the register port's unit held at
# the top, and once more with its word held at ID.
TOP_UNIT = {'u_register_port.unit_q[%d]' % bit: 0 for bit in range(4)}
TOP_ID = dict(TOP_UNIT, **{'u_register_port.word_q[%d]' % bit: 0 for bit in range(6)})
PASSES = {
    'sf_bank': [('', CONSTANTS, {}), (' (clearing write held)', CLEARING, {})],
    'sf_slice': [('', CONSTANTS, {}), (' (top unit held)', CONSTANTS, TOP_UNIT), (' (ID read held)', CONSTANTS, TOP_ID)],
}
PARTITIONS = ('sf_bank', 'sf_discovery')
INPUT_PINS = {
    'nand2': ('A', 'B'), 'nor2': ('A', 'B'), 'ao22': ('A1', 'A2', 'B1', 'B2'), 'inv': ('A',),
    'xor2': ('A', 'B'), 'buf': ('A',), 'sdfh': ('CLK', 'D', 'SE', 'SI'),
}
OUTPUT_PIN = {'nand2': 'Y', 'nor2': 'Y', 'ao22': 'Y', 'inv': 'Y', 'xor2': 'Y', 'buf': 'Y', 'sdfh': 'QN'}


OUTPUTS = {}


def read_partition_outputs(paths):
    # Output pins of the partitions, from their Liberty views.
    for path in paths:
        text = open(path).read()
        cell = re.search(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)
        if not cell:
            fail('no cell in %s' % path)
        pins = set()
        for match in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{\s*(?:bus_type\s*:\s*\w+\s*;\s*)?direction\s*:\s*(\w+)', text):
            if match.group(3) == 'output':
                pins.add(match.group(2))
        OUTPUTS[cell.group(1)] = pins
        if not pins:
            fail('no output pin in %s' % path)


def is_partition_output(master, pin):
    outputs = OUTPUTS.get(master, ())
    return pin in outputs or pin.split('[')[0] in outputs


def fail(message):
    sys.exit('eco2: ' + message)


def key(values):
    return values.tobytes()


class LevelSimulation(Simulation):
    """Partitions are free cells at the top. Spare flops that the ECO uses take the state of the patched
    RTL's register that they implement, so that both netlists share it."""

    def __init__(self, *args, aliases=None, forced=None, **kwargs):
        self.aliases = aliases or {}
        self.forced = forced or {}
        super().__init__(*args, **kwargs)

    def is_output(self, master, pin):
        return super().is_output(master, pin) or is_partition_output(master, pin)

    def kind(self, master):
        if master in PARTITIONS:
            return 'macro'
        return super().kind(master)

    def state(self, register):
        register = self.aliases.get(register, register)
        for prefix, level in self.forced.items():
            if register.startswith(prefix + '$'):
                return self.constant(level)
        return super().state(register)


class Start:
    """The routed netlist, simulated, with its nets indexed by their patterns."""

    def __init__(self, path, functions):
        self.cells, self.assigns, self.ports = read_netlist(path)
        self.functions = functions
        self.sim = LevelSimulation(self.cells, self.assigns, functions, WORDS, CONSTANTS)
        self.index = {}
        for net in sorted(self.sim.driver) + sorted(p for p, d in self.ports.items() if d == 'input'):
            self.index.setdefault(key(self.sim.value(net)), []).append(net)
        self.loads = {}
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if not self.sim.is_output(master, pin):
                    self.loads.setdefault(net, []).append((name, pin))

    def register(self, prefix):
        names = [name for name in self.cells if name.startswith(prefix + '$')]
        if len(names) != 1:
            fail('register %s found %d times' % (prefix, len(names)))
        return names[0]

    def state(self, prefix):
        return self.sim.state(self.register(prefix))

    def find(self, values):
        # Spare nets and the spares' own tie nets never serve as sources.
        return [net for net in self.index.get(key(values), []) if not net.startswith('spare_')]

    def driver_cell(self, net):
        return self.sim.driver.get(net, (None, None))[0]


class Spares:
    """Spare cells of the level by kind, from the spare list, with their cluster and place."""

    def __init__(self, path, start):
        self.cells = {}
        with open(path) as handle:
            for row in csv.DictReader(handle):
                match = re.match(r'spare_c(\d+)_([a-z0-9]+)_\d+$', row['instance'])
                if not match:
                    continue
                self.cells[row['instance']] = (match.group(2), int(match.group(1)),
                                               float(row['x_um']), float(row['y_um']))
        if not self.cells:
            fail('no spare cell in %s' % path)
        for name, (kind, cluster, x, y) in self.cells.items():
            if name not in start.cells:
                fail('spare %s is in the list but not in the netlist' % name)
            master, connections = start.cells[name]
            tie = 'spare_c%02d_tie_lo' % cluster
            for pin in INPUT_PINS[kind]:
                if connections.get(pin) != tie:
                    fail('spare %s pin %s is on %s, not on its tie net' % (name, pin, connections.get(pin)))

class Patch:
    """Connections of the ECO: new nets, pins of the base cut from their net and joined to another, and the
    gates that spares implement. Spares are assigned to the gates afterwards, the gates in order of rank,
    each to the nearest free spare of its kind from the cells that it connects to."""

    def __init__(self, start, spares, places, near, prefix):
        self.start = start
        self.spares = spares
        self.places = places
        self.near = near
        self.prefix = prefix
        self.nets = []
        self.moves = []
        self.gates = []
        self.functions = {}
        self.aliases = {}
        self.instances = []
        self.assigned = []
        self.alias_nets = {}

    def alias_map(self):
        return {self.instance_of(net): prefix for net, prefix in self.alias_nets.items()}

    def net(self, name):
        name = '%s_%s' % (self.prefix, name)
        if name in self.nets:
            fail('net %s made twice' % name)
        self.nets.append(name)
        return name

    def move(self, instance, pin, net):
        self.moves.append((instance, pin, net))

    def spare(self, kind, function, pins, output, rank=1):
        # An inverter may take a NAND2 or NOR2 with both inputs on one net, where that stands nearer.
        kinds = ('inv', 'nand2', 'nor2') if kind == 'inv' else (kind,)
        stock = sum(1 for k, c, x, y in self.spares.cells.values() if k in kinds)
        if stock <= sum(1 for gate in self.gates if gate[0] in kinds):
            return False
        self.gates.append((kind, function, dict(pins), output, rank))
        return True

    def gate(self, kind, label, inputs, output=None, rank=1):
        if output is None:
            output = self.net(label)
        pins = dict(zip(INPUT_PINS[kind], inputs))
        if self.spare(kind, '%s %s' % (kind.upper(), label), pins, output, rank):
            return output
        fail('no spare %s left for %s' % (kind, label))

    def ao22(self, function, pins, output, rank):
        if not self.spare('ao22', function, pins, output, rank):
            fail('no spare ao22 left for %s' % function)
        return output

    def and2(self, label, a, b, output=None, rank=1):
        output = output or self.net(label)
        return self.ao22('AO22 as AND2 %s' % label, {'A1': a, 'A2': b, 'B1': a, 'B2': b}, output, rank)

    def or2(self, label, a, b, output=None, rank=1):
        output = output or self.net(label)
        return self.ao22('AO22 as OR2 %s' % label, {'A1': a, 'A2': a, 'B1': b, 'B2': b}, output, rank)

    def and_or(self, label, a, b, c, output=None, rank=1):
        # a | (b & c)
        output = output or self.net(label)
        return self.ao22('AO22 %s' % label, {'A1': a, 'A2': a, 'B1': b, 'B2': c}, output, rank)

    def assign(self):
        self.instances = [None] * len(self.gates)
        self.assigned = list(self.gates)
        self.functions = {}
        taken = set()
        order = sorted(range(len(self.gates)), key=lambda index: (self.gates[index][4], index))
        self.assigned = list(self.gates)
        for index in order:
            kind, function, pins, output, rank = self.gates[index]
            anchor = self.anchor(index)
            kinds = ('inv', 'nand2', 'nor2') if kind == 'inv' else (kind,)
            free = [(abs(x - anchor[0]) + abs(y - anchor[1]) + (2.0 if k != kind else 0.0), k != kind, name, k)
                    for name, (k, c, x, y) in self.spares.cells.items() if k in kinds and name not in taken]
            if not free:
                fail('no spare %s left for %s' % (kind, function))
            distance, other, name, chosen = min(free)
            if other:
                function = '%s as %s' % (chosen.upper(), function)
                pins = {'A': pins['A'], 'B': pins['A']}
            taken.add(name)
            self.instances[index] = name
            self.assigned[index] = (chosen, function, pins, output, rank)
            self.functions[name] = function

    def anchor(self, index):
        # The mean place of the base cells and assigned spares on the gate's pins.
        kind, function, pins, output, rank = self.gates[index]
        points = []
        for net in pins.values():
            driver = self.start.driver_cell(net)
            if driver in self.places and net not in [m[2] for m in self.moves]:
                points.append(self.places[driver])
            for other, gate in enumerate(self.gates):
                if gate[3] == net and self.instances[other]:
                    points.append(self.spares.cells[self.instances[other]][2:])
        for cell, pin in self.start.loads.get(output, []):
            if cell in self.places:
                points.append(self.places[cell])
        for cell, pin, net in self.moves:
            if net == output and cell in self.places:
                points.append(self.places[cell])
        for other, gate in enumerate(self.gates):
            if output in gate[2].values() and self.instances[other]:
                points.append(self.spares.cells[self.instances[other]][2:])
        if not points:
            return self.near
        return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)

    def all_moves(self):
        if len(self.instances) != len(self.gates) or None in self.instances:
            self.assign()
        moves = list(self.moves)
        for (kind, function, pins, output, rank), name in zip(self.assigned, self.instances):
            moves.extend((name, pin, net) for pin, net in pins.items())
            moves.append((name, OUTPUT_PIN[kind], output))
        return moves

    def apply(self):
        cells = {name: (master, dict(connections)) for name, (master, connections) in self.start.cells.items()}
        for instance, pin, net in self.all_moves():
            cells[instance][1][pin] = net
        return cells

    def instance_of(self, output):
        self.all_moves()
        for gate, name in zip(self.gates, self.instances):
            if gate[3] == output:
                return name
        return None

    def touched(self):
        # Every net whose pins change: the nets that pins leave and the nets that they join.
        nets = set()
        for instance, pin, net in self.all_moves():
            old = self.start.cells[instance][1].get(pin)
            if old is not None:
                nets.add(old)
            nets.add(net)
        return nets


# DEF PLACES
def component_places(path):
    places = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = re.match(r'\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match:
                    places[match.group(1).replace('\\', '')] = (int(match.group(2)) / 1000.0,
                                                                 int(match.group(3)) / 1000.0)
    if not places:
        fail('no placed component in %s' % path)
    return places


def centre_of(places, names):
    points = [places[name] for name in names]
    return sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)


def pick(start, values, label, report, places=None, near=None):
    # Of several copies, the one whose driver stands nearest the change.
    nets = start.find(values)
    if not nets:
        return None
    if places and near:
        def distance(net):
            driver = start.driver_cell(net)
            if driver not in places:
                return float('inf')
            return abs(places[driver][0] - near[0]) + abs(places[driver][1] - near[1])
        nets = sorted(nets, key=distance)
    report.append('source %-14s %s' % (label, nets[0]))
    return nets[0]


def one_of(start, patch, values, label, report):
    """A net of the wanted function, or an inverter of its complement."""
    net = pick(start, values, label, report)
    if net:
        return net
    inverse = pick(start, ~values, label + '_n', report)
    if inverse is None:
        fail('no net carries %s in either polarity' % label)
    return patch.gate('inv', label, [inverse])


def clock_leaf(start, register):
    net = start.cells[register][1]['CLK']
    driver = start.driver_cell(net)
    if driver is None or not start.cells[driver][0].startswith(('BUF', 'CKBUF', 'CKINV', 'INV')):
        fail('the clock of %s is not driven by a clock buffer' % register)
    return net


def scan_link(start, registers, places, near):
    """The chain link from one of the registers to the next flop, nearest the spares."""
    best = None
    for register in registers:
        out = start.cells[register][1]['QN']
        followers = [(cell, pin) for cell, pin in start.loads.get(out, []) if pin == 'SI']
        if len(followers) != 1:
            continue
        follower = followers[0][0]
        x, y = places[register]
        distance = abs(x - near[0]) + abs(y - near[1])
        if best is None or distance < best[0]:
            best = (distance, register, follower)
    if best is None:
        fail('no scan link leaves the changed registers')
    return best[1], best[2]


def exclusive_cone(start, registers):
    """Logic cells whose outputs reach only the data inputs of the registers, through such cells."""
    sinks = set((register, 'D') for register in registers)
    cone = set()
    stack = [start.cells[register][1]['D'] for register in registers]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in start.sim.driver:
            continue
        seen.add(net)
        name = start.sim.driver[net][0]
        master, connections = start.cells[name]
        if start.sim.kind(master) != 'logic':
            continue
        cone.add(name)
        stack.extend(net for pin, net in connections.items() if not start.sim.is_output(master, pin))
    exclusive = set()
    grown = True
    while grown:
        grown = False
        for name in sorted(cone - exclusive):
            master, connections = start.cells[name]
            outputs = [net for pin, net in connections.items() if start.sim.is_output(master, pin)]
            if all(all((cell, pin) in sinks or cell in exclusive for cell, pin in start.loads.get(net, []))
                   for net in outputs):
                exclusive.add(name)
                grown = True
    return exclusive


# BANK: LAST_ERROR KEEPS THE FIRST ERROR
def bank(start, spares, places, reference, out):
    report = []
    fields = (['u_regs.last_set[%d]' % bit for bit in range(8)] + ['u_regs.last_way[%d]' % bit for bit in range(3)]
              + ['u_regs.last_uncorrectable'])
    registers = [start.register(name) for name in fields]
    near = centre_of(places, registers)
    patch = Patch(start, spares, places, near, 'eco2')

    # SIGNATURES
    event = start.state('u_compare.upd_valid') & start.state('u_compare.upd_log_error')
    reset_n = start.sim.value('rst_n')
    access = start.sim.value('rg_req') & ~start.state('u_regs.rg_ack') & ~start.state('u_regs.served')
    address = {bit: start.sim.value('rg_addr[%d]' % bit) for bit in range(2, 8)}
    offset = ~address[7] & ~address[6] & ~address[5] & address[4] & address[3] & ~address[2]

    # THE FIELDS' CONTROL
    # Inside the cone that feeds the fields alone, the log event enters through one net, and the reset
    # through pins on the reset nets. The event net is driven anew with the load condition, and those pins
    # move to the reset merged with the clear, so that every field takes the new rule whatever its gates.
    exclusive = exclusive_cone(start, registers)
    roots = []
    reset_pins = []
    for name in sorted(exclusive):
        master, connections = start.cells[name]
        for pin, net in sorted(connections.items()):
            values = start.sim.value(net)
            if start.sim.is_output(master, pin):
                if np.array_equal(values, event) or np.array_equal(values, ~event):
                    inputs = [start.sim.value(n) for p, n in connections.items() if not start.sim.is_output(master, p)]
                    if not any(np.array_equal(v, event) or np.array_equal(v, ~event) for v in inputs):
                        roots.append((name, pin, net, np.array_equal(values, event)))
            elif start.driver_cell(net) not in exclusive and (values.any() and (~values).any()):
                # A pin that holds the fields in reset: its net is low whenever the reset is (an enable), or
                # high whenever it is (a reset term).
                if not (values & ~reset_n).any():
                    reset_pins.append((name, pin, net, True))
                elif not (~values & ~reset_n).any():
                    reset_pins.append((name, pin, net, False))
    if len(roots) != 1:
        fail('the log event enters the fields through %d nets, not one' % len(roots))
    root_cell, root_pin, root_net, root_positive = roots[0]
    report.append('event net %s (%s), driven by %s' % (root_net, 'event' if root_positive else 'inverted event', root_cell))
    report.append('pins under reset %d: %s' % (len(reset_pins), ' '.join('%s/%s' % (c, p) for c, p, n, s in reset_pins)))

    # SOURCES
    access_n = pick(start, ~access, 'access_n', report, places, near)
    offset_n = pick(start, ~offset, 'offset_6_n', report, places, near)
    write = pick(start, start.sim.value('rg_write'), 'rg_write', report, places, near)
    reset = pick(start, ~reset_n, 'reset', report, places, near)
    reset_source = pick(start, reset_n, 'rst_n', report, places, near)
    if None in (access_n, offset_n, write, reset, reset_source):
        fail('a source of the clear or the reset is missing')

    # NETS OF THE CHANGE
    # Gates take spares in the order below, nearest first: the read path, which starts at the register
    # port's inputs, then the clear and the event, then the reset merged with the clear.
    valid_n = patch.net('valid_n')
    overflow_n = patch.net('overflow_n')
    select = patch.net('select')
    valid = patch.net('valid')
    overflow = patch.net('overflow')
    clear = patch.net('clear')
    event_raw = patch.net('event_raw')

    # READ DATA
    # Offset 0x18 read 0 in bits 31 and 30, so the register's bits are ORed behind the read multiplexer.
    for bit, value in ((31, valid), (30, overflow)):
        register = start.register('u_regs.rg_rdata[%d]' % bit)
        data = patch.and_or('read_%d' % bit, start.cells[register][1]['D'], select, value, rank=0)
        patch.move(register, 'D', data)
    patch.gate('nor2', 'select', [access_n, offset_n], output=select, rank=0)

    # CLEAR
    clear_n = patch.gate('nand2', 'clear_n', [select, write], rank=0)
    patch.gate('inv', 'clear', [clear_n], output=clear, rank=0)

    # EVENT, VALID AND OVERFLOW
    patch.move(root_cell, root_pin, event_raw)
    if root_positive:
        event_net = event_raw
        event_n = patch.gate('inv', 'event_n', [event_raw])
    else:
        event_n = event_raw
        event_net = patch.gate('inv', 'event', [event_raw])
    patch.gate('inv', 'valid', [valid_n], output=valid)
    patch.gate('inv', 'overflow', [overflow_n], output=overflow)
    kept_n = patch.gate('nand2', 'kept_n', [valid, clear_n])
    if root_positive:
        patch.and2('load', event_net, kept_n, output=root_net)
    else:
        patch.gate('nand2', 'load_n', [event_net, kept_n], output=root_net)
    valid_any = patch.gate('nand2', 'valid_any', [event_n, kept_n])
    valid_next = patch.and2('valid_next', reset_source, valid_any)
    both_n = patch.gate('nand2', 'both_n', [event_net, valid])
    overflow_any = patch.gate('nand2', 'overflow_any', [overflow_n, both_n])
    open_reset = patch.gate('nor2', 'open', [reset, clear])
    overflow_next = patch.and2('overflow_next', open_reset, overflow_any)

    # FLOPS ON THE CLOCK LEAF AND THE CHAIN
    leaf = clock_leaf(start, registers[0])
    before, after = scan_link(start, registers, places, near)
    link = start.cells[before][1]['QN']
    enable = start.cells[after][1]['SE']
    for output, data, scan, register in ((valid_n, valid_next, link, 'u_regs.last_valid'),
                                         (overflow_n, overflow_next, valid_n, 'u_regs.last_overflow')):
        if not patch.spare('sdfh', 'SDFH ' + register, {'CLK': leaf, 'D': data, 'SE': enable, 'SI': scan}, output):
            fail('no spare flop left')
        patch.alias_nets[output] = register
    patch.move(after, 'SI', overflow_n)

    # RESET MERGED WITH THE CLEAR
    # A clear empties the fields unless an error is captured at the same edge. Only the reset pins that
    # the fields need for it move, so that the reset's other paths keep their timing.
    needed = prune_reset_pins(start, patch, registers, reset_pins, fields, clear, event_n, reference)
    if needed:
        cleared_n = patch.gate('nand2', 'cleared_n', [clear, event_n], rank=0)
        cleared = None
        merges = {}
        for cell, pin, net, enable in needed:
            if net not in merges:
                inverse = pick(start, ~start.sim.value(net), net + '_n', report, places, near)
                label = 'merged_%d' % len(merges)
                if enable and inverse:
                    merges[net] = patch.gate('nor2', label, [inverse, patch_cleared(patch, cleared_n)], rank=0)
                elif enable:
                    merges[net] = patch.and2(label, net, cleared_n, rank=0)
                elif inverse:
                    merges[net] = patch.gate('nand2', label, [inverse, cleared_n], rank=0)
                else:
                    merges[net] = patch.or2(label, net, patch_cleared(patch, cleared_n), rank=0)
            patch.move(cell, pin, merges[net])
    report.append('reset pins moved %d: %s' % (len(needed), ' '.join('%s/%s' % (c, p) for c, p, n, s in needed)))
    report.append('clock leaf %s (%s)' % (leaf, start.driver_cell(leaf)))
    report.append('chain %s -> %s -> %s -> %s' % (before, patch.instance_of(valid_n), patch.instance_of(overflow_n),
                                                  after))
    return patch, patch.alias_map(), report
    return patch, aliases, report


def patch_cleared(patch, cleared_n):
    if 'eco2_cleared' not in patch.nets:
        patch.gate('inv', 'cleared', [cleared_n], rank=0)
    return 'eco2_cleared'


def prune_reset_pins(start, patch, registers, reset_pins, fields, clear, event_n, reference):
    """The reset pins that must take the merged reset: each is tried on its own net, with the merge made
    by ideal nets in a copy of the edits, and kept there where the fields still equal the reference."""
    references = [reference, LevelSimulation(reference.cells, reference.alias.items(), reference.functions, WORDS,
                                             CLEARING)]
    wanted = [[r.register_input(patched_register(r, field)) for field in fields] for r in references]
    needed = list(reset_pins)
    for candidate in list(reset_pins):
        trial = [p for p in needed if p != candidate]
        cells = patch.apply()
        cells['eco2_trial_cleared'] = ('NAND2x1_ASAP7_75t_R', {'A': clear, 'B': event_n, 'Y': 'eco2_trial_cleared_n'})
        for index, (cell, pin, net, enable) in enumerate(trial):
            merge = 'eco2_trial_merge_%d' % index
            if enable:
                cells[merge] = ('AND2x2_ASAP7_75t_R', {'A': net, 'B': 'eco2_trial_cleared_n', 'Y': merge})
            else:
                cells[merge + '_i'] = ('INVx1_ASAP7_75t_R', {'A': net, 'Y': merge + '_n'})
                cells[merge] = ('NAND2x1_ASAP7_75t_R', {'A': merge + '_n', 'B': 'eco2_trial_cleared_n', 'Y': merge})
            cells[cell][1][pin] = merge
        aliases = {name: patched_register(reference, prefix) for name, prefix in patch.alias_map().items()}
        same = True
        for constants, values in zip((CONSTANTS, CLEARING), wanted):
            simulation = LevelSimulation(cells, start.assigns, start.functions, WORDS, constants, aliases=aliases)
            same = same and all(np.array_equal(simulation.register_input(register), value)
                                for register, value in zip(registers, values))
        if same:
            needed = trial
    return needed


# TOP: ID READS THE LAYOUT REVISION
def top(start, spares, places, patched, out):
    report = []
    registers = [start.register('u_register_port.reg_rdata[%d]' % bit) for bit in (0, 1)]
    near = centre_of(places, registers)
    patch = Patch(start, spares, places, near, 'eco2')
    old = [start.sim.register_input(register) for register in registers]
    new = [patched.register_input(patched_register(patched, 'u_register_port.reg_rdata[%d]' % bit)) for bit in (0, 1)]

    # ID SELECT
    # Bit 0 falls and bit 1 rises exactly where ID is read, which the two netlists give by difference.
    select = old[0] & ~new[0]
    if not np.array_equal(select, new[1] & ~old[1]) or not (old[0] & ~new[0]).any():
        fail('the ID change is not one select that clears bit 0 and sets bit 1')
    if np.array_equal(old[0] & ~select, new[0]) is False or np.array_equal(old[1] | select, new[1]) is False:
        fail('the ID change is more than bits 1:0')
    select_net = pick(start, select, 'id_select', report, places, near)
    select_n = pick(start, ~select, 'id_select_n', report, places, near)
    if select_net is None and select_n is None:
        select_net, select_n = id_select(start, patch, select, report)
    if select_net is None:
        select_net = patch.gate('inv', 'id_select', [select_n])
    if select_n is None:
        select_n = patch.gate('inv', 'id_select_n', [select_net])

    # READ DATA
    for bit, register in enumerate(registers):
        data = start.cells[register][1]['D']
        if bit == 0:
            patch.and2('read_0', data, select_n)
        else:
            patch.or2('read_1', data, select_net)
        patch.move(register, 'D', patch.nets[-1])
    return patch, {}, report


def id_select(start, patch, select, report):
    # Two nets whose AND is the select: among nets that hold wherever the select holds.
    candidates = []
    for values_key, nets in start.index.items():
        nets = [n for n in nets if not n.startswith('spare_')]
        if not nets:
            continue
        values = np.frombuffer(values_key, dtype=np.uint64)
        if not (select & ~values).any():
            candidates.append((nets[0], values, True))
        if not (select & values).any():
            candidates.append((nets[0], ~values, False))
    for index, (a, va, pa) in enumerate(candidates):
        for b, vb, pb in candidates[index + 1:]:
            if np.array_equal(va & vb, select):
                report.append('source id_select = %s%s & %s%s' % ('' if pa else '!', a, '' if pb else '!', b))
                if not pa and not pb:
                    net = patch.gate('nor2', 'id_select', [a, b])
                    return net, None
                if pa and pb:
                    net = patch.gate('nand2', 'id_select_n', [a, b])
                    return None, net
                positive, negative = (a, b) if pa else (b, a)
                inverse = patch.gate('inv', 'id_part_n', [positive])
                return patch.gate('nor2', 'id_select', [inverse, negative]), None
    fail('no pair of nets gives the ID select')


def patched_register(simulation, prefix):
    names = [name for name in simulation.cells if name.startswith(prefix + '$')]
    if len(names) != 1:
        fail('patched register %s found %d times' % (prefix, len(names)))
    return names[0]


# SELF-CHECK
def self_check(level, start, patch, aliases, patched_path, functions, out):
    """Every register input, output port and macro input of the edited netlist against the patched RTL's
    synthesis, on free patterns and with the change's rare conditions held."""
    same = True
    for label, constants, forced in PASSES[level]:
        same = compare(start, patch, aliases, patched_path, functions, label, constants, forced, out) and same
    return same


def compare(start, patch, aliases, patched_path, functions, label, constants, forced, out):
    patched_cells, patched_assigns, patched_ports = read_netlist(patched_path)
    reference = LevelSimulation(patched_cells, patched_assigns, functions, WORDS, constants, forced=forced)
    full = {}
    for spare, prefix in aliases.items():
        full[spare] = patched_register(reference, prefix)
    edited = LevelSimulation(patch.apply(), start.assigns, functions, WORDS, constants, aliases=full, forced=forced)
    by_reference = {v: k for k, v in full.items()}
    compared = 0
    differing = []
    for name, (master, connections) in patched_cells.items():
        if reference.kind(master) != 'register':
            continue
        mine = by_reference.get(name, name)
        if mine not in edited.cells:
            differing.append(name + ' (missing)')
            continue
        compared += 1
        if not np.array_equal(reference.register_input(name), edited.register_input(mine)):
            differing.append(name)
    for port, direction in patched_ports.items():
        if direction == 'output' and not port.startswith('scan_out'):
            compared += 1
            if not np.array_equal(reference.value(port), edited.value(port)):
                differing.append(port)
    for name, (master, connections) in patched_cells.items():
        if reference.kind(master) != 'macro' or name not in edited.cells:
            continue
        for pin, net in connections.items():
            if reference.driver.get(net) == (name, pin):
                continue
            mine = edited.cells[name][1].get(pin)
            if mine is None or mine.startswith('clk') or pin.lower().startswith(('clk', 'scan_')):
                continue
            compared += 1
            if not np.array_equal(reference.value(net), edited.value(mine)):
                differing.append('%s/%s' % (name, pin))
    print('eco2 self-check%s: %d register and macro inputs and outputs compared on %d patterns, %d differ'
          % (label, compared, 64 * WORDS, len(differing)), file=out)
    for name in differing[:20]:
        print('eco2 differs: %s' % name, file=out)
    return not differing


# OUTPUTS
def write_edits(patch, path, sources):
    with open(path, 'w') as tcl:
        tcl.write('# Written by scripts/eco2_spares.py from %s\n' % ', '.join(sources))
        for net in patch.nets:
            tcl.write('eco_net {%s}\n' % net)
        for instance, pin, net in patch.all_moves():
            if patch.start.cells[instance][1].get(pin) is not None:
                tcl.write('eco_cut {%s} %s\n' % (instance, pin))
            tcl.write('eco_join {%s} %s {%s}\n' % (instance, pin, net))


def write_used(patch, spares, path):
    cells = patch.apply()
    patch.all_moves()
    with open(path, 'w', newline='') as handle:
        writer = csv.writer(handle, lineterminator='\n')
        writer.writerow(['instance', 'cell', 'function', 'pins'])
        for name in sorted(patch.functions):
            master, connections = cells[name]
            pins = ';'.join('%s=%s' % (pin, net) for pin, net in sorted(connections.items()))
            writer.writerow([name, master, patch.functions[name], pins])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True, choices=['sf_bank', 'sf_slice'])
    parser.add_argument('--start', required=True, help='routed netlist of the second base')
    parser.add_argument('--def', dest='def_path', required=True, help='routed DEF of the second base')
    parser.add_argument('--spares', required=True, help="the level's spare list")
    parser.add_argument('--patched', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--library', required=True, help="the kit's Liberty folder")
    parser.add_argument('--views', nargs='*', default=[], help="the partitions' Liberty views, at the top")
    parser.add_argument('--edits', required=True, help='connection edits for the layout')
    parser.add_argument('--used', required=True, help='the spares used, with function and pins')
    parser.add_argument('--report', required=True, help='the mapping, net by net')
    args = parser.parse_args()

    functions = read_functions(args.library)
    if args.level == 'sf_slice':
        read_partition_outputs(args.views)
    start = Start(args.start, functions)
    spares = Spares(args.spares, start)
    places = component_places(args.def_path)
    if args.level == 'sf_bank':
        patched_cells, patched_assigns, patched_ports = read_netlist(args.patched)
        reference = LevelSimulation(patched_cells, patched_assigns, functions, WORDS, CONSTANTS)
        patch, aliases, report = bank(start, spares, places, reference, sys.stdout)
    else:
        patched_cells, patched_assigns, patched_ports = read_netlist(args.patched)
        patched = LevelSimulation(patched_cells, patched_assigns, functions, WORDS, CONSTANTS)
        patch, aliases, report = top(start, spares, places, patched, sys.stdout)
    touched = sorted(patch.touched())
    with open(args.report, 'w') as handle:
        for line in report:
            print('eco2 ' + line)
            handle.write(line + '\n')
        kinds = {}
        for name in patch.functions:
            kinds[spares.cells[name][0]] = kinds.get(spares.cells[name][0], 0) + 1
        clusters = sorted(set(spares.cells[name][1] for name in patch.functions))
        summary = 'spares used %d (%s) in clusters %s; touched nets %d' % (
            len(patch.functions), ', '.join('%d %s' % (n, k) for k, n in sorted(kinds.items())),
            ' '.join('c%02d' % c for c in clusters), len(touched))
        print('eco2 ' + summary)
        handle.write(summary + '\n')
        for name in sorted(patch.functions):
            handle.write('spare %s: %s\n' % (name, patch.functions[name]))
        for net in touched:
            handle.write('touched %s\n' % net)
    if not self_check(args.level, start, patch, aliases, args.patched, functions, sys.stdout):
        fail('the edited netlist differs from the patched RTL')
    write_edits(patch, args.edits, [args.start, args.patched])
    write_used(patch, spares, args.used)


if __name__ == '__main__':
    main()
