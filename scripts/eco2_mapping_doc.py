#!/usr/bin/env python3
import argparse
import csv
import re
import sys

LEVELS = ('sf_bank', 'sf_slice')
GRADES = (('943 ps', 'build/base2'), ('833 ps', 'build/1200/base2'))
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(([^()]*)\)')


def fail(message):
    print(f'FAIL: {message}')
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f'{path}: {error.strerror}')


def plain(name):
    return name.lstrip('\\').strip()


# PIN NETS OF THE START NETLIST
def start_pins(netlist, instances):
    pins = {}
    for match in INSTANCE.finditer(netlist):
        name = plain(match.group(2))
        if name in instances:
            for pin, net in PIN.findall(match.group(3)):
                pins[(name, pin)] = plain(net)
    return pins


# ONE LEVEL OF ONE GRADE
def level_rows(folder, level):
    eco = f'{folder}/eco2/{level}'
    report = read(f'{eco}/mapping.txt').splitlines()
    with open(f'{eco}/spares_used.csv') as handle:
        spares = list(csv.DictReader(handle))
    if not spares:
        fail(f'{eco}/spares_used.csv: no used spare')
    edits = []
    for line in read(f'{eco}/edits.tcl').splitlines():
        words = re.findall(r'\{([^}]*)\}|(\S+)', line)
        words = [braced or bare for braced, bare in words]
        if not words or words[0].startswith('#'):
            continue
        if words[0] not in ('eco_net', 'eco_cut', 'eco_join'):
            fail(f'{eco}/edits.tcl: unread line "{line}"')
        edits.append(words)
    spare_names = {row['instance'] for row in spares}
    base_cells = {words[1] for words in edits if words[0] != 'eco_net' and words[1] not in spare_names}
    pins = start_pins(read(f'{folder}/{level}/final.v'), base_cells)

    # base nets that lose or gain a pin
    changes = []
    for words in edits:
        if words[0] == 'eco_net' or words[1] in spare_names:
            continue
        instance, pin = words[1], words[2]
        if words[0] == 'eco_cut':
            if (instance, pin) not in pins:
                fail(f'{instance}/{pin} not found in {folder}/{level}/final.v')
            changes.append((f'{instance}/{pin}', f'cut from {pins[(instance, pin)]}'))
        else:
            changes.append((f'{instance}/{pin}', f'joined to {words[3]}'))
    for words in edits:
        if words[0] == 'eco_join' and words[1] in spare_names and not words[3].startswith('eco2_') \
                and words[2] not in ('Y', 'QN'):
            changes.append((f'{words[1]}/{words[2]}', f'joined to {words[3]} (base net)'))
    notes = [line for line in report if not line.startswith(('spare ', 'touched '))]
    touched = [line.split()[1] for line in report if line.startswith('touched ')]
    return spares, changes, notes, touched


def table(header, rows):
    lines = ['.. list-table::', '   :header-rows: 1', '']
    for row in [header] + rows:
        lines.append(f'   * - {row[0]}')
        lines.extend(f'     - {cell}' for cell in row[1:])
    return lines + ['']


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--output', required=True)
    args = parser.parse_args()
    out = ['..', '   Written by scripts/eco2_mapping_doc.py from the mapping outputs of both grades',
           '   (make eco2-map BASE=2 [GRADE=1200]).', '',
           'Release 2.1 spare mapping', '=========================', '',
           'Each table lists the spares that the mapping of release 2.1 uses at one level and grade, with the '
           'function each serves and the nets on its pins, then the pins of base cells that are cut from their '
           'net or joined to another, the mapping\'s reasoning lines and the touched nets. Unused inputs of a '
           'used spare stay on their cluster\'s tie net, which is therefore touched as well.', '']
    for grade, folder in GRADES:
        for level in LEVELS:
            spares, changes, notes, touched = level_rows(folder, level)
            title = f'{level}, {grade}'
            out += [title, '-' * len(title), '']
            out += table(('spare', 'cell', 'function', 'pins'),
                         [(row['instance'], row['cell'], row['function'], row['pins'].replace(';', ', '))
                          for row in spares])
            out += table(('pin', 'change'), changes)
            out += ['Mapping report:', '', '.. code-block:: text', '']
            out += [f'   {line}' for line in notes] + ['']
            out += [f'Touched nets ({len(touched)}): ' + ', '.join(f'``{net}``' for net in touched) + '.', '']
    with open(args.output, 'w') as handle:
        handle.write('\n'.join(out))
    print(f'{args.output}: {len(GRADES) * len(LEVELS)} tables')


if __name__ == '__main__':
    main()
