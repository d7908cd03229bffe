#!/usr/bin/env python3
"""How a level's scan chains run through its routed layout.

Reads a level's final netlist and DEF and reports, over every link of a chain from one scan flop to the
next (the scan input of a flop traced back through buffers and inverters to the flop before it):

* the links' Manhattan length between cell origins (total, median, longest),
* how many links join flops under different clock gates (each flop's clock traced back through the
  tree's buffers to its integrated clock gate, or to the root),
* the hold buffers whose loads, through further hold buffers, are scan inputs alone.

A chain stitched by location runs through neighbouring flops whatever their clock gate; a chain in the
netlist's order keeps to the flops of one register, and so mostly to one clock gate. A netlist or DEF in
which no scan flop, link or location is found is an error, never an empty report.

Usage: scan_order.py --netlist final.v --def final.def [--label NAME]
"""
import argparse
import collections
import re
import sys

OUTPUT_PINS = ("Y", "Q", "QN", "GCLK", "CON", "SN")


def parse_netlist(path):
    text = open(path).read()
    cells, pins, driver = {}, {}, {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.replace("\\", "")
        cells[name] = cell
        pins[name] = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
        for pin, net in pins[name].items():
            if pin in OUTPUT_PINS:
                driver[net] = name
    return cells, pins, driver


def parse_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"scan_order: no UNITS in {path}")
    scale = int(units.group(1))
    places = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\S+\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             text, re.M):
        places[match.group(1).replace("\\", "")] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    cells, pins, driver = parse_netlist(args.netlist)
    places = parse_def(args.def_file)
    flops = [name for name, cell in cells.items() if cell.startswith("SDF") and "SI" in pins[name]]
    if not flops:
        sys.exit(f"scan_order: no scan flop in {args.netlist}")

    def clock_gate(flop):
        net, steps = pins[flop].get("CLK"), 0
        while net in driver and steps < 64:
            inst = driver[net]
            if cells[inst].startswith("ICG"):
                return inst
            net, steps = pins[inst].get("A"), steps + 1
        return "root"

    gate = {flop: clock_gate(flop) for flop in flops}
    lengths, crossing, missing = [], 0, 0
    for flop in flops:
        inst = driver.get(pins[flop]["SI"])
        while inst is not None and not cells[inst].startswith("SDF"):
            inst = driver.get(pins[inst].get("A"))
        if inst is None or inst not in gate:
            continue  # the chain's first flop, fed from a port
        if flop not in places or inst not in places:
            missing += 1
            continue
        (x0, y0), (x1, y1) = places[flop], places[inst]
        lengths.append(abs(x0 - x1) + abs(y0 - y1))
        crossing += gate[flop] != gate[inst]
    if not lengths or missing:
        sys.exit(f"scan_order: {len(lengths)} links placed, {missing} without a location in {args.def_file}")

    loads = collections.defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))
    scan_only = 0
    holds = [name for name in cells if name.startswith("hold")]
    for hold in holds:
        kinds, stack = set(), [pins[hold].get("Y")]
        while stack:
            for name, pin in loads.get(stack.pop(), []):
                if name.startswith("hold"):
                    stack.append(pins[name].get("Y"))
                else:
                    kinds.add(pin if cells[name].startswith("SDF") else "logic")
        scan_only += kinds == {"SI"}

    lengths.sort()
    print(f"{args.label or args.netlist}: {len(lengths)} links, scan wire {sum(lengths):.0f} um "
          f"(median {lengths[len(lengths) // 2]:.1f}, longest {lengths[-1]:.1f} um), "
          f"{crossing} across clock gates, {len(set(gate.values()))} clock branches, "
          f"hold buffers {len(holds)} of which {scan_only} feed scan inputs alone")


if __name__ == "__main__":
    main()
