#!/usr/bin/env python3
import argparse
import csv
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


GDS_HEADER = bytes((0, 6, 0, 2))


class MaskError(Exception):
    pass


# LAYER NAMES
# The technology file's LEF/DEF layer map names the routing layers, their cuts, pins and labels. Layers
# that it leaves out take their name from the layer properties file that it points to.
def layer_names(path):
    try:
        technology = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise MaskError(f"layer map {path}: {error}")
    names = {}
    properties = technology.findtext("layer-properties_file")
    if properties:
        properties = os.path.join(os.path.dirname(path), properties)
        try:
            for entry in ElementTree.parse(properties).getroot().iter("properties"):
                source = re.fullmatch(r"(\d+)/(\d+)@\d+", entry.findtext("source") or "")
                label = re.fullmatch(r"\d+\s*/\s*\d+\s+(.+)", entry.findtext("name") or "")
                if source and label:
                    key = (int(source.group(1)), int(source.group(2)))
                    names[key] = label.group(1).strip().removesuffix(" drawing")
        except (OSError, ElementTree.ParseError):
            pass
    mapped = re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology.findtext("reader-options/lefdef/layer-map") or "")
    if not mapped:
        raise MaskError(f"layer map {path}: no LEF/DEF layer map")
    for name, layer, datatype in mapped:
        names[(int(layer), int(datatype))] = name
    return names


# READING
def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise MaskError(f"{path}: no such file")
    # KLayout reads any format it recognizes, a DEF among them, so the GDS header record is required.
    try:
        with open(path, "rb") as stream:
            header = stream.read(4)
    except OSError as error:
        raise MaskError(f"{path}: {error.strerror}")
    if header != GDS_HEADER:
        raise MaskError(f"{path}: not a GDS stream")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError(f"{path}: unreadable ({str(error).splitlines()[0]})")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise MaskError(f"{path}: no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            found = ", ".join(cell.name for cell in tops) or "none"
            raise MaskError(f"{path}: one top cell expected, found {found}")
        top = tops[0]
    return layout, top


def layer_index(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


# COMPARISON
# Each layer of the top cell is flattened into a deep region, so that cells placed alike in both files
# are compared once, and the two regions are XORed. Texts carry no mask shape and are left out. The deep
# store's own threads gain nothing here, so the layers are split between processes forked after reading.
inputs = {}


def compare_layer(key):
    if "store" not in inputs:
        inputs["store"] = db.DeepShapeStore()
        inputs["store"].threads = 1
    store = inputs["store"]
    regions = []
    for side in ("release", "eco"):
        top, layers = inputs[f"top_{side}"], inputs[f"layers_{side}"]
        if key in layers:
            regions.append(db.Region(top.begin_shapes_rec(layers[key]), store))
        else:
            regions.append(db.Region())
    difference = regions[0] ^ regions[1]
    polygons = difference.count()
    area = difference.area() * inputs["dbu"] * inputs["dbu"]
    return {"layer": f"{key[0]}/{key[1]}", "name": inputs["names"].get(key, ""), "polygons": polygons,
            "area_um2": f"{area:.6f}", "changed": "yes" if polygons else "no"}


def compare(release, eco, top_release, top_eco, names, jobs):
    inputs.update(top_release=top_release, top_eco=top_eco, layers_release=layer_index(release),
                  layers_eco=layer_index(eco), dbu=release.dbu, names=names)
    keys = sorted(set(inputs["layers_release"]) | set(inputs["layers_eco"]))
    with multiprocessing.get_context("fork").Pool(jobs) as pool:
        return pool.map(compare_layer, keys, chunksize=1)


# REPORTS
def text_table(rows, heading):
    lines = [heading, f"{'layer':<9}{'name':<16}{'polygons':>10}{'area_um2':>16}  changed"]
    for row in rows:
        lines.append(f"{row['layer']:<9}{row['name'] or '-':<16}{row['polygons']:>10}{row['area_um2']:>16}  "
                     f"{row['changed']}")
    changed = [f"{row['name'] or row['layer']} ({row['layer']})" for row in rows if row['changed'] == "yes"]
    lines.append(f"masks changed: {', '.join(changed) if changed else 'none'}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release", help="GDS of the base release")
    parser.add_argument("eco", help="GDS of the ECO release")
    parser.add_argument("--top", default="", help="top cell, else the only top cell of each file")
    parser.add_argument("--layer-map", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                        "platforms/asap7/KLayout/asap7.lyt"), help="KLayout technology file of the kit")
    parser.add_argument("--text", help="write the table here")
    parser.add_argument("--csv", help="write the table as CSV here")
    parser.add_argument("--allowed", help="comma-separated layer names or L/D that may change")
    parser.add_argument("--jobs", type=int, default=4, help="processes that compare layers side by side")
    args = parser.parse_args()

    start = time.time()
    try:
        names = layer_names(args.layer_map)
        release, top_release = read_layout(args.release, args.top)
        eco, top_eco = read_layout(args.eco, args.top or top_release.name)
    except MaskError as error:
        print(f"FAIL: {error}")
        return 1
    if abs(release.dbu - eco.dbu) > 1e-12:
        print(f"FAIL: database units {release.dbu} and {eco.dbu} um differ")
        return 1
    read_seconds = time.time() - start

    rows = compare(release, eco, top_release, top_eco, names, args.jobs)
    heading = f"masks of {top_release.name}: {args.release} against {args.eco}"
    lines = text_table(rows, heading)
    lines.append(f"{len(rows)} layers compared in {time.time() - start:.0f} s "
                 f"({read_seconds:.0f} s reading, {args.jobs} processes)")

    failures = []
    if args.allowed is not None:
        allowed = {word.strip() for word in args.allowed.split(",") if word.strip()}
        for row in rows:
            if row["changed"] == "yes" and row["name"] not in allowed and row["layer"] not in allowed:
                name = row["name"] or row["layer"]
                failures.append(f"{name} ({row['layer']}) changed, not among {args.allowed or 'none'}")
    lines += [f"FAIL: {failure}" for failure in failures]

    print("\n".join(lines))
    if args.text:
        with open(args.text, "w") as report:
            report.write("\n".join(lines) + "\n")
    if args.csv:
        with open(args.csv, "w", newline="") as table:
            writer = csv.DictWriter(table, ["layer", "name", "polygons", "area_um2", "changed"], lineterminator="\n")
            writer.writeheader()
            writer.writerows(rows)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
