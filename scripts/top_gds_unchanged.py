#!/usr/bin/env python3
"""The top's own layout in two merged GDS files: the top cell's shapes on every layer and its instances
(cell and placement) must be equal, and so must every named partition's flattened shapes. Only the
partitions listed with --changed may differ. Exit 0 when that holds, 1 otherwise.

Usage: top_gds_unchanged.py RELEASE.gds ECO.gds --same sf_discovery --changed sf_bank
"""
import argparse
import sys

import klayout.db as db


def load(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def flat(layout, cell, index, other):
    info = layout.get_info(index)
    found = other.find_layer(info)
    return info, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("eco")
    parser.add_argument("--same", default="")
    parser.add_argument("--changed", default="")
    args = parser.parse_args()
    a, b = load(args.release), load(args.eco)
    top_a, top_b = a.top_cell(), b.top_cell()
    failures = []
    if top_a.name != top_b.name:
        failures.append(f"top cells {top_a.name} and {top_b.name}")
    for index in a.layer_indexes():
        info = a.get_info(index)
        other = b.find_layer(info)
        shapes_a = db.Region(top_a.shapes(index))
        shapes_b = db.Region(top_b.shapes(other)) if other is not None else db.Region()
        if not (shapes_a ^ shapes_b).is_empty():
            failures.append(f"top cell's shapes differ on {info}")
    for index in b.layer_indexes():
        if a.find_layer(b.get_info(index)) is None and not db.Region(top_b.shapes(index)).is_empty():
            failures.append(f"top cell has shapes on a new layer {b.get_info(index)}")
    instances_a = sorted((i.cell.name, str(i.trans)) for i in top_a.each_inst())
    instances_b = sorted((i.cell.name, str(i.trans)) for i in top_b.each_inst())
    if instances_a != instances_b:
        failures.append(f"top cell's instances differ ({len(instances_a)} and {len(instances_b)})")
    print(f"top cell {top_a.name}: {len(instances_a)} instances compared, shapes on {len(a.layer_indexes())} layers")
    for name in [n for n in args.same.split(",") if n]:
        cell_a, cell_b = a.cell(name), b.cell(name)
        if cell_a is None or cell_b is None:
            failures.append(f"{name} missing")
            continue
        for index in a.layer_indexes():
            other = b.find_layer(a.get_info(index))
            flat_a = db.Region(cell_a.begin_shapes_rec(index))
            flat_b = db.Region(cell_b.begin_shapes_rec(other)) if other is not None else db.Region()
            if not (flat_a ^ flat_b).is_empty():
                failures.append(f"{name} differs on {a.get_info(index)}")
        print(f"{name}: flattened shapes compared")
    for name in [n for n in args.changed.split(",") if n]:
        if b.cell(name) is None:
            failures.append(f"{name} missing from {args.eco}")
        else:
            print(f"{name}: may differ (changed by the ECO)")
    for failure in failures:
        print(f"FAIL {failure}")
    print("TOP GDS UNCHANGED" if not failures else "TOP GDS CHANGED")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
