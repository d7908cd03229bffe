#!/usr/bin/env python3
import argparse
import re
import sys

import numpy as np

from netlist_sim import Simulation, read_functions, read_netlist

WORDS = 256
CONSTANTS = {'scan_en': 0, 'test_mode': 0}
GATE_VT = '_ASAP7_75t_R'
FAST_VT = '_ASAP7_75t_SL'
FLOP_MASTER = 'SDFHx1_ASAP7_75t_R'


def register_named(cells, prefix):
    names = [name for name in cells if name.startswith(prefix + '$')]
    if len(names) != 1:
        sys.exit('eco1: register %s found %d times' % (prefix, len(names)))
    return names[0]


def key(values):
    return values.tobytes()


class Start:
    """The routed netlist, with every net simulated and indexed by its patterns."""

    def __init__(self, path, functions):
        self.cells, self.assigns, self.ports = read_netlist(path)
        self.sim = Simulation(self.cells, self.assigns, functions, WORDS, CONSTANTS)
        self.index = {}
        for net in list(self.sim.driver) + [p for p, d in self.ports.items() if d == 'input']:
            self.index.setdefault(key(self.sim.value(net)), []).append(net)
        self.loads = {}
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if not self.sim.is_output(master, pin):
                    self.loads.setdefault(net, []).append((name, pin))

    def state(self, prefix):
        return self.sim.state(register_named(self.cells, prefix))

    def find(self, values):
        return list(self.index.get(key(values), []))

    def driver_master(self, net):
        if net not in self.sim.driver:
            return None
        return self.cells[self.sim.driver[net][0]][0]

    def port_copy(self, port):
        # The port's own input buffer where there is one, else the port net.
        nets = self.find(self.sim.value(port))
        buffered = [n for n in nets if (self.driver_master(n) or '').startswith('BUF')
                    and self.cells[self.sim.driver[n][0]][1].get('A') == port]
        if buffered:
            return sorted(buffered)[0]
        if port in nets:
            return port
        sys.exit('eco1: no net carries port %s' % port)


def query(start, out):
    forward_one = start.state('u_check.chk_forward_one')
    forward_two = start.state('u_check.chk_forward_two')
    inverted_counter = []
    for bit in range(3):
        update = start.state('u_compare.upd_counter[%d]' % bit)
        copy = start.state('u_update.cpy_counter[%d]' % bit)
        read = start.state('u_check.chk_counter[%d]' % bit)
        counter = (forward_one & update) | (~forward_one & forward_two & copy) | (~forward_one & ~forward_two & read)
        inverted_counter.append(~counter)
    not_seven = inverted_counter[0] | inverted_counter[1] | inverted_counter[2]
    access = start.sim.value('rg_req') & ~start.state('u_regs.rg_ack') & ~start.state('u_regs.served')
    found = {}
    for bit in range(3):
        found['counter_low_%d' % bit] = start.find(inverted_counter[bit])
        found['counter_high_%d' % bit] = start.find(~inverted_counter[bit])
    found['not_seven'] = start.find(not_seven)
    found['seven'] = start.find(~not_seven)
    found['access'] = start.find(access)
    found['reset'] = start.find(~start.sim.value('rst_n'))
    for name, nets in sorted(found.items()):
        print('eco1 query %-15s %s' % (name, ' '.join(nets) if nets else '-'), file=out)
    return found


class Patch:
    def __init__(self):
        self.cells = []
        self.moves = []
        self.nets = []

    def net(self, name):
        self.nets.append(name)
        return name

    def cell(self, name, master, pins):
        self.cells.append((name, master, pins))

    def gate(self, name, function, pins, fast=False):
        # A cell and its output net must not share a name in the netlist.
        output = self.net('eco1_' + name)
        self.cell('eco1_' + name + '_cell', function + (FAST_VT if fast else GATE_VT), dict(pins, Y=output))
        return output

    def move(self, instance, pin, net):
        self.moves.append((instance, pin, net))


def build(start, found, patched_cells):
    patch = Patch()

    # NEW REGISTERS
    # The limit flops take the names that synthesis of the patched RTL gives them, so that equivalence
    # checking pairs them.
    flops = sorted(n for n in patched_cells if n.startswith('u_regs.drop_limit[') and n not in start.cells)
    if len(flops) != 3:
        sys.exit('eco1: the patched netlist has %d drop_limit flops' % len(flops))
    limit = []
    limit_inverted = []
    for bit, flop in enumerate(flops):
        limit_inverted.append(patch.net('eco1_limit_n_%d' % bit))
        limit.append(patch.gate('limit_%d' % bit, 'INVx1', {'A': limit_inverted[bit]}))

    # WRITE AND READ DECODE OF OFFSET 0x20
    # The access term and the address arrive with the register port's input budget, so the decode and the
    # write multiplexer take few levels and the fast cells.
    address = {bit: start.port_copy('rg_addr[%d]' % bit) for bit in range(2, 8)}
    if not found['access']:
        sys.exit('eco1: no net carries the register access term')
    access = sorted(found['access'])[0]
    write = start.port_copy('rg_write')
    other = patch.gate('address_other', 'OR5x1', {'A': address[7], 'B': address[6], 'C': address[4],
                                                   'D': address[3], 'E': address[2]}, fast=True)
    clear = patch.gate('address_clear', 'INVx1', {'A': other}, fast=True)
    read_select = patch.gate('read_select', 'AND3x2', {'A': access, 'B': address[5], 'C': clear}, fast=True)
    write_select = patch.gate('write_select', 'AND2x2', {'A': read_select, 'B': write}, fast=True)
    write_hold = patch.gate('write_hold', 'NAND2x1', {'A': read_select, 'B': write}, fast=True)
    if found['reset']:
        reset = sorted(found['reset'])[0]
    else:
        reset = patch.gate('reset', 'INVx1', {'A': start.port_copy('rst_n')})

    # LIMIT REGISTER
    for bit, flop in enumerate(flops):
        next_value = patch.gate('limit_next_%d' % bit, 'AO221x1', {
            'A1': write_select, 'A2': start.port_copy('rg_wdata[%d]' % bit),
            'B1': write_hold, 'B2': limit[bit], 'C': reset}, fast=True)
        patch.cell(flop, FLOP_MASTER, {'D': next_value, 'QN': limit_inverted[bit]})

    # READ DATA
    # Offset 0x20 read 0 before, so the old read value of bits 2:0 is only ORed with the limit. Where an
    # inverter drives the old value, a NAND of its input takes its place, so that the read path gains no
    # gate.
    for bit in range(3):
        register = register_named(start.cells, 'u_regs.rg_rdata[%d]' % bit)
        old = start.cells[register][1]['D']
        driver = start.sim.driver.get(old)
        inverter = driver and start.cells[driver[0]][0].startswith('INV') and len(start.loads.get(old, [])) == 1
        if inverter:
            limit_read = patch.gate('read_limit_%d' % bit, 'NAND2x1', {'A': read_select, 'B': limit[bit]}, fast=True)
            data = patch.gate('read_data_%d' % bit, 'NAND2x1', {'A': start.cells[driver[0]][1]['A'], 'B': limit_read},
                              fast=True)
        else:
            data = patch.gate('read_data_%d' % bit, 'AO21x1', {'A1': read_select, 'A2': limit[bit], 'B': old}, fast=True)
        patch.move(register, 'D', data)

    # COUNTER BELOW THE LIMIT
    low = []
    for bit in range(3):
        if found['counter_low_%d' % bit]:
            low.append(sorted(found['counter_low_%d' % bit])[0])
        elif found['counter_high_%d' % bit]:
            low.append(patch.gate('counter_low_%d' % bit, 'INVx1', {'A': sorted(found['counter_high_%d' % bit])[0]}))
        else:
            sys.exit('eco1: no net carries counter bit %d' % bit)
    below_low = patch.gate('below_low', 'AND2x2', {'A': limit[0], 'B': low[0]})
    below_middle = patch.gate('below_middle', 'MAJx2', {'A': limit[1], 'B': low[1], 'C': below_low})
    below = patch.gate('below', 'MAJx2', {'A': limit[2], 'B': low[2], 'C': below_middle})

    # Every load of the counter-not-7 term moves to the compare. A counter-is-7 net that is not simply
    # its inversion moves to the inverted compare.
    if not found['not_seven'] and not found['seven']:
        sys.exit('eco1: no net carries the counter-not-7 term')
    for net in found['not_seven']:
        for instance, pin in start.loads.get(net, []):
            patch.move(instance, pin, below)
    inverted_terms = [net for net in found['seven']
                      if not (start.sim.driver.get(net) and start.cells[start.sim.driver[net][0]][1].get('A')
                              in found['not_seven'])]
    if inverted_terms:
        at_limit = patch.gate('at_limit', 'INVx1', {'A': below})
        for net in inverted_terms:
            for instance, pin in start.loads.get(net, []):
                patch.move(instance, pin, at_limit)
    return patch, flops


def apply(start, patch):
    cells = {name: (master, dict(connections)) for name, (master, connections) in start.cells.items()}
    for name, master, pins in patch.cells:
        cells[name] = (master, dict(pins))
    for instance, pin, net in patch.moves:
        cells[instance][1][pin] = net
    return cells


def self_check(start, patch, patched_path, functions, out):
    # Every register input and output port of the edited netlist must match the patched RTL's synthesis
    # on the same patterns.
    edited = Simulation(apply(start, patch), start.assigns, functions, WORDS, CONSTANTS)
    patched_cells, patched_assigns, patched_ports = read_netlist(patched_path)
    reference = Simulation(patched_cells, patched_assigns, functions, WORDS, CONSTANTS)
    compared = 0
    differing = []
    for name, (master, connections) in patched_cells.items():
        if reference.kind(master) != 'register':
            continue
        if name not in edited.cells:
            differing.append(name + ' (missing)')
            continue
        compared += 1
        if not np.array_equal(reference.register_input(name), edited.register_input(name)):
            differing.append(name)
    for port, direction in patched_ports.items():
        if direction == 'output' and not port.startswith('scan_out'):
            compared += 1
            if not np.array_equal(reference.value(port), edited.value(port)):
                differing.append(port)
    print('eco1 self-check: %d register inputs and outputs compared on %d patterns, %d differ'
          % (compared, 64 * WORDS, len(differing)), file=out)
    for name in differing[:20]:
        print('eco1 differs: %s' % name, file=out)
    return not differing


def write_tcl(patch, flops, path):
    with open(path, 'w') as tcl:
        tcl.write('# Written by scripts/eco1_drop_limit.py from the start and patched netlists\n')
        tcl.write('set eco_flops {%s}\n' % ' '.join('{%s}' % f for f in flops))
        for net in patch.nets:
            tcl.write('eco_net {%s}\n' % net)
        for name, master, pins in patch.cells:
            pairs = ' '.join('%s {%s}' % (pin, net) for pin, net in sorted(pins.items()))
            tcl.write('eco_cell {%s} %s {%s}\n' % (name, master, pairs))
        for instance, pin, net in patch.moves:
            tcl.write('eco_move {%s} %s {%s}\n' % (instance, pin, net))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='routed netlist of the start database')
    parser.add_argument('--patched', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--library', required=True, help="the kit's Liberty folder")
    parser.add_argument('--tcl', required=True, help='edits for the layout script')
    args = parser.parse_args()

    functions = read_functions(args.library)
    start = Start(args.start, functions)
    found = query(start, sys.stdout)
    patched_cells = read_netlist(args.patched)[0]
    patch, flops = build(start, found, patched_cells)
    print('eco1 patch: %d cells (%d flops), %d moved pins' % (len(patch.cells), len(flops), len(patch.moves)))
    if not self_check(start, patch, args.patched, functions, sys.stdout):
        sys.exit('eco1: the edited netlist differs from the patched RTL')
    write_tcl(patch, flops, args.tcl)


if __name__ == '__main__':
    main()
