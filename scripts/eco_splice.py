#!/usr/bin/env python3
"""Put the touched nets' NETS entries of the router's scratch DEF into a copy of the start DEF.

Every other line of the copy is the start DEF's, byte for byte. New nets take their places by name, where
the DEF writer puts them when the start's nets are in that order, and the NETS count is updated.
"""
import argparse
import re
import sys

import def_nets

LAYER = re.compile(r"(?:ROUTED|FIXED|NEW) (\w+)")
VIA = re.compile(r"\) [Vv][Ii][Aa](\d)_?(\d)\w*(?: [NSEWF]+)?$")


def wiring_layers(statements):
    """Metal and cut layers that wiring statements draw on; a via VIAab draws on Ma, Va and Mb."""
    names = set()
    for statement in statements:
        match = LAYER.match(statement.lstrip("+ "))
        if match:
            names.add(match.group(1))
        via = VIA.search(statement)
        if via:
            low, high = sorted(int(level) for level in via.groups())
            names.update({f"M{low}", f"V{low}", f"M{high}"})
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layers", required=True, help="layers the new wiring may use, comma separated")
    args = parser.parse_args()

    try:
        start = def_nets.DefNets(args.start)
        scratch = def_nets.DefNets(args.scratch)
        touched = def_nets.read_list(args.touched)
    except def_nets.DefError as error:
        sys.exit(f"FAIL: {error}")

    missing = [name for name in touched if name not in scratch.nets]
    if missing:
        sys.exit(f"FAIL: touched nets not in {args.scratch}: {' '.join(missing)}")
    unrouted = [name for name in touched if len(scratch.nets[name].pins) > 1 and not scratch.nets[name].wiring]
    if unrouted:
        sys.exit(f"FAIL: touched nets without wiring in {args.scratch}: {' '.join(unrouted)}")

    # Layers of the wiring that each net gains
    allowed = set(args.layers.split(","))
    beyond = {}
    for name in touched:
        old = set(start.nets[name].wiring) if name in start.nets else set()
        added = [statement for statement in scratch.nets[name].wiring if statement not in old]
        extra = sorted(layer for layer in wiring_layers(added) - allowed if layer != "M1")
        if extra:
            beyond[name] = extra

    new = [name for name in touched if name not in start.nets]
    replaced = set(touched) - set(new)
    out = []
    for index in range(start.header):
        out.append(start.lines[index])
    ending = b"\r\n" if start.lines[start.header].endswith(b"\r\n") else b"\n"
    out.append(b"NETS %d ;" % (start.count + len(new)) + ending)
    order = sorted(start.order + new) if start.order == sorted(start.order) else start.order + new
    for name in order:
        out.extend(scratch.entry(name) if name in replaced or name in new else start.entry(name))
    out.extend(start.lines[start.end:])
    with open(args.out, "wb") as handle:
        handle.write(b"".join(out))

    print(f"splice: {len(replaced)} nets replaced, {len(new)} added, NETS {start.count} -> {start.count + len(new)}")
    for name, layers in sorted(beyond.items()):
        print(f"splice: {name} gains wiring on {' '.join(layers)}, beyond {args.layers}")
    print(f"splice: {len(beyond)} nets gain wiring beyond {args.layers}")


if __name__ == "__main__":
    main()
