#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import sys


DATED_RECORDS = (0x0102, 0x0502)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as data:
        if not path.endswith('.gds'):
            for block in iter(lambda: data.read(1 << 20), b''):
                digest.update(block)
            return digest.hexdigest()
        # A GDS stream dates its library and every structure when written: those dates are cleared.
        while True:
            header = data.read(4)
            if len(header) < 4:
                break
            length, kind = int.from_bytes(header[:2], 'big'), int.from_bytes(header[2:], 'big')
            body = data.read(length - 4) if length > 4 else b''
            if kind in DATED_RECORDS:
                body = bytes(len(body))
            digest.update(header + body)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--build', required=True, help="the grade's build folder")
    parser.add_argument('--grade', default='', help='empty for the 943 ps release')
    parser.add_argument('--record', required=True, help='the released hashes')
    parser.add_argument('--write', action='store_true', help='record the build as the release')
    parser.add_argument('--strict', action='store_true',
                        help='fail on any difference, as a metal-only ECO needs the base layers as taped out')
    args = parser.parse_args()

    if args.write:
        rows = [row for row in csv.DictReader(open(args.record)) if row['grade'] != (args.grade or '943')]
        for level in ('sf_bank', 'sf_discovery', 'sf_slice'):
            for name in ('final.def', 'final.gds'):
                rows.append({'grade': args.grade or '943', 'level': level, 'file': name,
                             'sha256': sha256(os.path.join(args.build, level, name))})
        with open(args.record, 'w', newline='') as record:
            writer = csv.DictWriter(record, ['grade', 'level', 'file', 'sha256'], lineterminator='\n')
            writer.writeheader()
            writer.writerows(sorted(rows, key=lambda row: (row['grade'] != '943', row['level'], row['file'])))
        return

    grade = args.grade or '943'
    rows = [row for row in csv.DictReader(open(args.record)) if row['grade'] == grade]
    if not rows:
        sys.exit('no released hashes of grade %s in %s' % (grade, args.record))
    differing = 0
    for row in rows:
        path = os.path.join(args.build, row['level'], row['file'])
        if not os.path.exists(path):
            print('start %s/%s: missing' % (row['level'], row['file']))
            differing += 1
            continue
        same = sha256(path) == row['sha256']
        differing += not same
        print('start %s/%s: %s' % (row['level'], row['file'], 'the release' if same else 'DIFFERS from the release'))
    if differing and args.strict:
        sys.exit('start: %d of %d files differ from the release of grade %s; a metal-only ECO must start from '
                 'the base as released, so it stops' % (differing, len(rows), grade))
    if differing:
        print('start: %d of %d files differ from the release of grade %s; the ECO finds its objects by query '
              'and goes on' % (differing, len(rows), grade))
    else:
        print('start: every level is the release of grade %s' % grade)


if __name__ == '__main__':
    main()
