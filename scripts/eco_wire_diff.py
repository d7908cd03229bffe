#!/usr/bin/env python3
"""List every net whose pins or wiring differ between two DEF files, and fail on any that is not touched.

Lines outside the NETS section must be equal too. A missing or cut-short file, or a line of the NETS
section that is not understood, fails the check.
"""
import argparse
import sys

import def_nets


def differences(before, after):
    """Net name to what differs, for every net of either file."""
    found = {}
    for name in sorted(set(before.nets) | set(after.nets)):
        old = before.nets.get(name)
        new = after.nets.get(name)
        if old is None:
            found[name] = "new"
        elif new is None:
            found[name] = "removed"
        else:
            parts = []
            if old.pins != new.pins:
                parts.append(f"pins {len(old.pins)} -> {len(new.pins)}")
            if old.wiring != new.wiring:
                parts.append(f"wiring {len(old.wiring)} -> {len(new.wiring)} statements")
            if old.properties != new.properties:
                parts.append("properties")
            if parts:
                found[name] = ", ".join(parts)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--touched", required=True)
    parser.add_argument("--ignore-section", action="append", default=[],
                        help="a section outside NETS whose lines may differ, such as BLOCKAGES")
    args = parser.parse_args()

    try:
        before = def_nets.DefNets(args.before)
        after = def_nets.DefNets(args.after)
        touched = set(def_nets.read_list(args.touched))
    except def_nets.DefError as error:
        print(f"FAIL: {error}")
        sys.exit(1)

    failures = []
    outside_before = before.outside(args.ignore_section)
    outside_after = after.outside(args.ignore_section)
    if len(outside_before) != len(outside_after):
        failures.append(f"{len(outside_before)} lines outside NETS against {len(outside_after)}")
    else:
        for (line_before, text_before), (line_after, text_after) in zip(outside_before, outside_after):
            if text_before != text_after:
                failures.append(f"line {line_before} outside NETS differs from line {line_after}")
                break

    found = differences(before, after)
    for name, what in found.items():
        mark = "touched" if name in touched else "NOT TOUCHED"
        print(f"differs: {name} ({what}) {mark}")
    untouched = [name for name in found if name not in touched]
    if untouched:
        failures.append(f"{len(untouched)} nets differ that are not touched: {' '.join(untouched[:20])}")
    unchanged = sorted(touched - set(found))
    print(f"wire diff: {len(found)} nets differ, {len(found) - len(untouched)} of them touched; "
          f"{len(unchanged)} touched nets unchanged{': ' + ' '.join(unchanged) if unchanged else ''}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("PASS: only touched nets differ")


if __name__ == "__main__":
    main()
