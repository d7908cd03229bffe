#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import sys
from collections import Counter

MOVE_LIMIT_PS = 2.0
LIST_LENGTH = 10
TABLE_NAMES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
TIME_SCALES = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1e6}
CAPACITANCE_SCALES = {"af": 0.001, "ff": 1.0, "pf": 1000.0, "nf": 1e6}


class ReadError(Exception):
    pass


def counted(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def bus_list(names):
    buses = {}
    singles = []
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(name)
    words = list(singles)
    for base, bits in buses.items():
        bits.sort()
        spans = []
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            spans.append(str(start) if start == previous else f"{start}-{previous}")
            if bit is not None:
                start = previous = bit
        words.append(f"{base}[{','.join(spans)}]")
    return sorted(words)


def wrapped(words, indent="    ", width=100):
    lines = []
    line = indent
    for word in words:
        if len(line) + len(word) + 1 > width and line.strip():
            lines.append(line.rstrip())
            line = indent
        line += word + " "
    if line.strip():
        lines.append(line.rstrip())
    return "\n".join(lines)


# LEF READER

class LefTokens:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        matches = [match for match in re.finditer(r'"[^"\n]*"|;|[^\s;#]+|#[^\n]*', self.text)
                   if not match.group(0).startswith("#")]
        self.words = [match.group(0) for match in matches]
        self.positions = [match.start() for match in matches]
        self.index = 0

    def fail(self, message):
        if self.index < len(self.words):
            raise ReadError(f"{self.path}, line {line_of(self.text, self.positions[self.index])}: {message}")
        raise ReadError(f"{self.path}: {message}")

    def peek(self):
        if self.index >= len(self.words):
            self.fail("the file ends before its MACRO, PIN, PORT or OBS is closed")
        return self.words[self.index]

    def take(self):
        word = self.peek()
        self.index += 1
        return word

    def statement(self):
        try:
            end = self.words.index(";", self.index)
        except ValueError:
            self.index = len(self.words)
            self.fail("the file ends inside a statement")
        words = self.words[self.index:end]
        self.index = end + 1
        return words

    def skip_block(self, name):
        while True:
            if self.take() == "END" and self.peek() == name:
                self.take()
                return


def lef_number(lef, word, units):
    try:
        return round(float(word) * units)
    except ValueError:
        lef.fail(f"{word!r} is not a number")


def lef_shapes(lef, units):
    shapes = []
    layer = None
    while lef.peek() != "END":
        words = lef.statement()
        if not words:
            continue
        kind = words[0]
        if kind == "LAYER":
            if len(words) < 2:
                lef.fail("LAYER without a name")
            layer = words[1]
            continue
        if kind not in ("RECT", "POLYGON", "VIA", "PATH"):
            continue
        if layer is None and kind != "VIA":
            lef.fail(f"{kind} before any LAYER")
        mask = ""
        values = words[1:]
        if values[:1] == ["MASK"]:
            mask, values = values[1], values[2:]
        if values[:1] == ["ITERATE"]:
            lef.fail(f"{kind} ITERATE is not read")
        if kind == "VIA":
            if len(values) != 3:
                lef.fail("VIA is not X Y NAME")
            coordinates = tuple(lef_number(lef, word, units) for word in values[:2])
            shapes.append((values[2], kind, mask, coordinates))
            continue
        coordinates = tuple(lef_number(lef, word, units) for word in values)
        if kind == "RECT" and len(coordinates) != 4 or len(coordinates) % 2:
            lef.fail(f"{kind} with {len(coordinates)} coordinates")
        if kind == "RECT":
            x0, y0, x1, y1 = coordinates
            coordinates = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        shapes.append((layer, kind, mask, coordinates))
    lef.take()
    return shapes


def read_lef(path, level):
    lef = LefTokens(path)
    units = 1000
    macro = None
    while lef.index < len(lef.words):
        word = lef.take()
        if word == "END" and lef.peek() == "LIBRARY":
            lef.take()
            break
        if word == "UNITS":
            while lef.peek() != "END":
                words = lef.statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    units = int(words[2])
            lef.take()
            lef.take()
        elif word in ("PROPERTYDEFINITIONS", "SPACING"):
            lef.skip_block(word)
        elif word in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE"):
            lef.skip_block(lef.take())
        elif word == "MACRO":
            name = lef.take()
            body = read_macro(lef, name, units)
            if name == level:
                macro = body
        else:
            lef.index -= 1
            lef.statement()
    if macro is None:
        raise ReadError(f"{path}: no MACRO {level}")
    macro["units"] = units
    return macro


def read_macro(lef, name, units):
    macro = {"size": None, "pins": {}, "obstructions": []}
    while True:
        word = lef.take()
        if word == "END":
            if lef.take() != name:
                lef.fail(f"MACRO {name} ends with another name")
            break
        if word == "PIN":
            pin_name = lef.take()
            if pin_name in macro["pins"]:
                lef.fail(f"PIN {pin_name} appears twice")
            macro["pins"][pin_name] = read_pin(lef, pin_name, units)
        elif word == "OBS":
            macro["obstructions"] = lef_shapes(lef, units)
        elif word == "DENSITY":
            lef.skip_block("DENSITY")
        else:
            words = [word] + lef.statement()
            if word == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    lef.fail("SIZE is not W BY H")
                macro["size"] = (lef_number(lef, words[1], units), lef_number(lef, words[3], units))
    if macro["size"] is None:
        lef.fail(f"MACRO {name} has no SIZE")
    return macro


def read_pin(lef, name, units):
    pin = {"direction": "", "use": "", "ports": []}
    while True:
        word = lef.take()
        if word == "END":
            if lef.take() != name:
                lef.fail(f"PIN {name} ends with another name")
            return pin
        if word == "PORT":
            pin["ports"].append(tuple(sorted(lef_shapes(lef, units))))
            continue
        words = [word] + lef.statement()
        if word == "DIRECTION":
            pin["direction"] = " ".join(words[1:])
        elif word == "USE":
            pin["use"] = " ".join(words[1:])


# LEF COMPARISON

def box(shapes):
    points = [coordinates for _, kind, _, coordinates in shapes if kind != "VIA"]
    xs = [value for coordinates in points for value in coordinates[0::2]]
    ys = [value for coordinates in points for value in coordinates[1::2]]
    if not xs:
        return None
    return (min(xs), min(ys), max(xs), max(ys))


def overlaps(first, second):
    if first[0] != second[0]:
        return False
    if "VIA" in (first[1], second[1]):
        return first == second
    first_box, second_box = box([first]), box([second])
    return (first_box[0] <= second_box[2] and second_box[0] <= first_box[2]
            and first_box[1] <= second_box[3] and second_box[1] <= first_box[3])


def microns(value, units):
    return f"{value / units:g}"


def compare_lef(old, new):
    units = old["units"]
    print("LEF abstract")
    old_size = " x ".join(microns(value, old["units"]) for value in old["size"])
    new_size = " x ".join(microns(value, new["units"]) for value in new["size"])
    if old["units"] != new["units"]:
        print(f"  database units differ ({old['units']} and {new['units']} per um), shapes compared in um")
    if old_size == new_size:
        print(f"  size: {new_size} um in both")
    else:
        print(f"  size: {old_size} um -> {new_size} um")

    if old["units"] != new["units"]:
        scale = old["units"] / new["units"]
        for pin in new["pins"].values():
            pin["ports"] = [tuple(sorted((layer, kind, mask, tuple(round(value * scale) for value in coordinates))
                                         for layer, kind, mask, coordinates in port))
                            for port in pin["ports"]]
        new["obstructions"] = [(layer, kind, mask, tuple(round(value * scale) for value in coordinates))
                               for layer, kind, mask, coordinates in new["obstructions"]]

    old_pins, new_pins = old["pins"], new["pins"]
    common = [name for name in old_pins if name in new_pins]
    identical = 0
    changed_kind = []
    changed_layer = []
    moved = []
    reshaped = []
    for name in common:
        before, after = old_pins[name], new_pins[name]
        before_shapes = [shape for port in before["ports"] for shape in port]
        after_shapes = [shape for port in after["ports"] for shape in port]
        if (before["direction"], before["use"]) != (after["direction"], after["use"]):
            changed_kind.append(f"{name} ({before['direction']} {before['use']} -> "
                                f"{after['direction']} {after['use']})")
        if sorted(before["ports"]) == sorted(after["ports"]):
            if (before["direction"], before["use"]) == (after["direction"], after["use"]):
                identical += 1
            continue
        before_layers = sorted({shape[0] for shape in before_shapes})
        after_layers = sorted({shape[0] for shape in after_shapes})
        if before_layers != after_layers:
            changed_layer.append(f"{name} ({','.join(before_layers)} -> {','.join(after_layers)})")
            continue
        kept = (all(any(overlaps(shape, other) for other in after_shapes) for shape in before_shapes)
                and all(any(overlaps(shape, other) for other in before_shapes) for shape in after_shapes))
        if kept:
            reshaped.append(name)
            continue
        old_box, new_box = box(before_shapes), box(after_shapes)
        if old_box and new_box:
            dx = (new_box[0] + new_box[2] - old_box[0] - old_box[2]) / 2
            dy = (new_box[1] + new_box[3] - old_box[1] - old_box[3]) / 2
            moved.append(f"{name} by {dx / units:+g} {dy / units:+g} um")
        else:
            moved.append(name)

    print(f"  pins: {identical} of {len(old_pins)} identical" if len(old_pins) == len(new_pins)
          else f"  pins: {identical} identical, {len(old_pins)} in old and {len(new_pins)} in new")
    only_old = [name for name in old_pins if name not in new_pins]
    only_new = [name for name in new_pins if name not in old_pins]
    for label, names in (("in old only", only_old), ("in new only", only_new),
                         ("reshaped in place (every shape overlaps one in the other view)", reshaped)):
        if names:
            print(f"  {counted(len(names), 'pin')} {label}:")
            print(wrapped(bus_list(names)))
    for label, lines in (("with another direction or use", changed_kind), ("on other layers", changed_layer),
                         ("moved (some shape overlaps none in the other view)", moved)):
        if lines:
            print(f"  {counted(len(lines), 'pin')} {label}:")
            for line in lines:
                print(f"    {line}")

    old_obstructions = Counter(old["obstructions"])
    new_obstructions = Counter(new["obstructions"])
    removed = sum((old_obstructions - new_obstructions).values())
    added = sum((new_obstructions - old_obstructions).values())
    print(f"  OBS: {counted(removed + added, 'shape line')} in one view only ({removed} of "
          f"{len(old['obstructions'])} in old only, {added} of {len(new['obstructions'])} in new only)")


# LIBERTY READER

class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.groups = []


LIBERTY_TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+|(.)', re.S)


def liberty_tokens(path, text):
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        word = match.group(0)
        if match.group(1) is not None:
            if word == "/" and text.startswith("/*", match.start()):
                raise ReadError(f"{path}, line {line_of(text, match.start())}: comment never closed")
            if word == '"' and '"' not in text[match.end():]:
                raise ReadError(f"{path}, line {line_of(text, match.start())}: the file ends inside a string")
            if word == '"':
                raise ReadError(f"{path}, line {line_of(text, match.start())}: string not closed on its line")
            raise ReadError(f"{path}, line {line_of(text, match.start())}: unexpected {word!r}")
        if word[0].isspace() or word.startswith("/*") or word.startswith("\\"):
            continue
        tokens.append((word, match.start()))
    return tokens


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    text = open(path).read()
    tokens = liberty_tokens(path, text)
    line_starts = [match.end() for match in re.finditer("\n", text)]
    position = 0

    def fail(message):
        if position < len(tokens):
            raise ReadError(f"{path}, line {line_of(text, tokens[position][1])}: {message}")
        raise ReadError(f"{path}: {message}")

    def body(group):
        nonlocal position
        while True:
            if position >= len(tokens):
                if group.kind == "file":
                    return
                fail(f"the file ends inside {group.kind}({', '.join(group.arguments)}) opened at line {group.line}")
            word = tokens[position][0]
            if word == "}" and group.kind != "file":
                position += 1
                return
            if word in "(){}:;,":
                fail(f"unexpected {word!r}")
            position += 1
            if position >= len(tokens):
                fail(f"the file ends after {word}")
            mark = tokens[position][0]
            position += 1
            if mark == ":":
                values = []
                while position < len(tokens) and tokens[position][0] not in (";", "}", "{"):
                    values.append(tokens[position][0])
                    position += 1
                if position >= len(tokens) or not values:
                    fail(f"attribute {word} is not complete")
                if tokens[position][0] == ";":
                    position += 1
                group.attributes[word] = unquote(" ".join(values))
            elif mark == "(":
                line = bisect.bisect_right(line_starts, tokens[position - 1][1]) + 1
                arguments = []
                while position < len(tokens) and tokens[position][0] != ")":
                    if tokens[position][0] in ("{", "}", ";", ":", "("):
                        fail(f"{word}(...) is not closed")
                    if tokens[position][0] != ",":
                        arguments.append(unquote(tokens[position][0]))
                    position += 1
                if position >= len(tokens):
                    fail(f"the file ends inside {word}(...)")
                position += 1
                if position < len(tokens) and tokens[position][0] == "{":
                    position += 1
                    child = Group(word, arguments, line)
                    group.groups.append(child)
                    body(child)
                    continue
                if position < len(tokens) and tokens[position][0] == ";":
                    position += 1
                group.attributes[word] = arguments
            else:
                position -= 1
                fail(f"{word} is followed by {mark!r}")

    root = Group("file", [], 1)
    body(root)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1 or len(root.groups) != 1:
        raise ReadError(f"{path}: expected exactly one library group")
    return libraries[0]


def number(path, group, word):
    try:
        return float(word)
    except ValueError:
        raise ReadError(f"{path}, line {group.line}: {word!r} is not a number")


def unit_scale(path, text, scales, what):
    match = re.fullmatch(r"\s*([0-9.]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in scales:
        raise ReadError(f"{path}: {what} {text!r} is not understood")
    return float(match.group(1)) * scales[match.group(2).lower()]


def timing_key(timing):
    key = [timing.attributes.get("related_pin", "-"), timing.attributes.get("timing_type", "combinational")]
    for name in ("timing_sense", "when", "sdf_cond"):
        if name in timing.attributes:
            key.append(f"{name} {timing.attributes[name]}")
    return tuple(key)


def read_timing_view(path, level):
    library = read_liberty(path)
    time_text = library.attributes.get("time_unit", "1ns")
    time_scale = unit_scale(path, time_text, TIME_SCALES, "time_unit")
    load = library.attributes.get("capacitive_load_unit")
    if not load or len(load) != 2:
        raise ReadError(f"{path}: library has no capacitive_load_unit")
    capacitance_scale = unit_scale(path, "".join(load), CAPACITANCE_SCALES, "capacitive_load_unit")

    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template" and group.arguments:
            templates[group.arguments[0]] = group
    cells = [group for group in library.groups if group.kind == "cell" and group.arguments[:1] == [level]]
    if len(cells) != 1:
        raise ReadError(f"{path}: expected one cell {level}, found {len(cells)}")

    pin_groups = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pin_groups.append(group)
        elif group.kind in ("bus", "bundle"):
            pin_groups.extend(child for child in group.groups if child.kind == "pin")
    if not pin_groups:
        raise ReadError(f"{path}: cell {level} has no pins")

    pins = {}
    for group in pin_groups:
        arcs = {}
        for timing in group.groups:
            if timing.kind != "timing":
                continue
            base = key = timing_key(timing)
            repeat = 1
            while key in arcs:
                repeat += 1
                key = base + (f"copy {repeat}",)
            arcs[key] = read_tables(path, timing, templates, time_scale, capacitance_scale)
        capacitance = {}
        for name in ("capacitance", "rise_capacitance", "fall_capacitance"):
            if name in group.attributes:
                capacitance[name] = round(number(path, group, group.attributes[name]) * capacitance_scale, 9)
        for name in group.arguments:
            if name in pins:
                raise ReadError(f"{path}, line {group.line}: pin {name} appears twice")
            pins[name] = {"arcs": arcs, "capacitance": capacitance}
    return {"time_unit": time_text, "pins": pins}


def read_tables(path, timing, templates, time_scale, capacitance_scale):
    tables = {}
    for table in timing.groups:
        if table.kind not in TABLE_NAMES:
            continue
        if "values" not in table.attributes:
            raise ReadError(f"{path}, line {table.line}: {table.kind} has no values")
        rows = [[round(number(path, table, word) * time_scale, 6) for word in row.split(",") if word.strip()]
                for row in table.attributes["values"]]
        if not rows or not rows[0] or any(len(row) != len(rows[0]) for row in rows):
            raise ReadError(f"{path}, line {table.line}: {table.kind} has rows of unequal length")
        name = table.arguments[0] if table.arguments else "scalar"
        template = templates.get(name)
        if name != "scalar" and template is None:
            raise ReadError(f"{path}, line {table.line}: template {name} is not defined")
        axes = []
        variables = []
        for number_text in ("1", "2", "3"):
            index = "index_" + number_text
            source = table if index in table.attributes else template
            if source is None or index not in source.attributes:
                continue
            variable = template.attributes.get("variable_" + number_text, "") if template else ""
            scale = time_scale if "transition" in variable else capacitance_scale if "capacitance" in variable else 1
            axes.append([round(number(path, source, word) * scale, 6) for item in source.attributes[index]
                         for word in item.split(",") if word.strip()])
            variables.append(variable)
        if len(axes) > 2:
            raise ReadError(f"{path}, line {table.line}: {table.kind} has three indices, which are not read")
        shape = [len(rows), len(rows[0])]
        expected = [1, 1] if not axes else [1, len(axes[0])] if len(axes) == 1 else [len(axes[0]), len(axes[1])]
        if shape != expected or any(axis != sorted(axis) for axis in axes):
            raise ReadError(f"{path}, line {table.line}: {table.kind} values do not match its index points")
        tables[table.kind] = {"rows": rows, "axes": axes, "variables": tuple(variables)}
    return tables


# LIBERTY COMPARISON

def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    slot = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[slot], axis[slot + 1]
    share = (point - low) / (high - low)
    return values[slot] + share * (values[slot + 1] - values[slot])


def common_axes(before, after):
    axes = []
    for axis_before, axis_after in zip(before["axes"], after["axes"]):
        low = max(axis_before[0], axis_after[0])
        high = min(axis_before[-1], axis_after[-1])
        if low > high:
            return None
        axes.append(sorted(value for value in set(axis_before) | set(axis_after) if low <= value <= high))
    return axes


def table_grid(table, axes):
    rows = table["rows"]
    if not axes:
        return [rows[0][0]]
    if len(axes) == 1:
        return [interpolate(table["axes"][0], rows[0], point) for point in axes[0]]
    columns = [[interpolate(table["axes"][1], row, point) for row in rows] for point in axes[1]]
    return [interpolate(table["axes"][0], column, point) for point in axes[0] for column in columns]


def table_move(before, after):
    # Each layout writes its own index points (an output's first load point is its own pin capacitance),
    # so tables are read by interpolation at every index point of either, within the range both cover.
    if before["axes"] == after["axes"]:
        values_before = [value for row in before["rows"] for value in row]
        values_after = [value for row in after["rows"] for value in row]
    else:
        axes = common_axes(before, after)
        if axes is None:
            return None
        values_before = table_grid(before, axes)
        values_after = table_grid(after, axes)
    return max(zip(values_before, values_after), key=lambda pair: abs(pair[1] - pair[0]))


def arc_label(pin, key):
    related, timing_type = key[0], key[1]
    extra = [part for part in key[2:] if not part.startswith("timing_sense")]
    label = f"{pin}, related pin {related}, {timing_type}"
    if extra:
        label += f" ({', '.join(extra)})"
    return label


def compare_corner(corner, old, new):
    print()
    units = (f"time unit {old['time_unit']} in both" if old["time_unit"] == new["time_unit"]
             else f"time units {old['time_unit']} and {new['time_unit']}")
    print(f"Liberty, {corner} corner ({units}, shown in ps)")
    old_pins, new_pins = old["pins"], new["pins"]
    common = [name for name in old_pins if name in new_pins]

    moves = []
    moved_pins = set()
    arcs_compared = 0
    tables_compared = 0
    tables_interpolated = 0
    only_old = []
    only_new = []
    not_compared = []
    resized_tables = 0
    resized_pins = []
    for name in common:
        old_arcs, new_arcs = old_pins[name]["arcs"], new_pins[name]["arcs"]
        only_old += [arc_label(name, key) for key in old_arcs if key not in new_arcs]
        only_new += [arc_label(name, key) for key in new_arcs if key not in old_arcs]
        for key in old_arcs:
            if key not in new_arcs:
                continue
            arcs_compared += 1
            largest = None
            for table in TABLE_NAMES:
                before, after = old_arcs[key].get(table), new_arcs[key].get(table)
                if before is None and after is None:
                    continue
                if before is None or after is None:
                    (only_new if before is None else only_old).append(f"{arc_label(name, key)}, {table}")
                    continue
                if len(before["rows"]) != len(after["rows"]) or len(before["rows"][0]) != len(after["rows"][0]):
                    resized_tables += 1
                    if name not in resized_pins:
                        resized_pins.append(name)
                if before["variables"] != after["variables"] or len(before["axes"]) != len(after["axes"]):
                    not_compared.append(f"{arc_label(name, key)}, {table} (index variables differ)")
                    continue
                pair = table_move(before, after)
                if pair is None:
                    not_compared.append(f"{arc_label(name, key)}, {table} (no common index range)")
                    continue
                tables_compared += 1
                if before["axes"] != after["axes"]:
                    tables_interpolated += 1
                if largest is None or abs(pair[1] - pair[0]) > abs(largest[1] - largest[0]):
                    largest = (pair[0], pair[1], table)
            if largest is None:
                continue
            difference = largest[1] - largest[0]
            moves.append((abs(difference), difference, largest[2], largest[0], largest[1], name, key))
            if abs(difference) > MOVE_LIMIT_PS:
                moved_pins.add(name)

    print(f"  pins: {len(common)} in both, {len(old_pins)} in old, {len(new_pins)} in new")
    print(f"  arcs: {arcs_compared} in both, {counted(tables_compared, 'table')} compared")
    if tables_interpolated:
        print(f"  {counted(tables_interpolated, 'table')} on other index points, read at the points of both "
              f"over their common range")
    print(f"  pins with an arc that moves by more than {MOVE_LIMIT_PS:g} ps: {len(moved_pins)} of {len(common)}")
    moves.sort(key=lambda move: move[0], reverse=True)
    moves = [move for move in moves if move[0] > 0]
    if moves:
        size, difference, table, before, after, name, key = moves[0]
        print(f"  largest move: {difference:+.2f} ps at {arc_label(name, key)}, {table} "
              f"({before:.2f} -> {after:.2f} ps)")
        print(f"  largest {counted(min(LIST_LENGTH, len(moves)), 'move')}:")
        for size, difference, table, before, after, name, key in moves[:LIST_LENGTH]:
            print(f"    {difference:+8.2f} ps  {arc_label(name, key)}, {table}")
    elif tables_compared:
        print("  largest move: none, every compared table has the same values")
    else:
        print("  largest move: no table could be compared")

    capacitance_changes = []
    for name in common:
        before, after = old_pins[name]["capacitance"], new_pins[name]["capacitance"]
        shared = [kind for kind in before if kind in after]
        if not shared:
            continue
        kind = max(shared, key=lambda kind: abs(after[kind] - before[kind]))
        capacitance_changes.append((abs(after[kind] - before[kind]), after[kind] - before[kind], name, kind))
    capacitance_changes.sort(reverse=True)
    differing = [change for change in capacitance_changes if change[0] > 0]
    if not capacitance_changes:
        print("  capacitance: given for no pin in both views")
    elif differing:
        size, difference, name, kind = differing[0]
        print(f"  capacitance: {len(differing)} of {len(capacitance_changes)} pins differ, "
              f"largest {difference:+.4f} fF at {name} ({kind})")
    else:
        print(f"  capacitance: {len(capacitance_changes)} of {len(capacitance_changes)} pins identical")

    for label, names in (("pins in old only", [name for name in old_pins if name not in new_pins]),
                         ("pins in new only", [name for name in new_pins if name not in old_pins])):
        if names:
            print(f"  {label}: {len(names)}")
            print(wrapped(bus_list(names)))
    for label, members in (("arcs or tables in old only", only_old), ("arcs or tables in new only", only_new),
                           ("tables not compared", not_compared)):
        if members:
            print(f"  {label}: {len(members)}")
            for member in members:
                print(f"    {member}")
        else:
            print(f"  {label}: none")
    if resized_tables:
        print(f"  table sizes differ: {counted(resized_tables, 'table')} on {counted(len(resized_pins), 'pin')}:")
        print(wrapped(bus_list(resized_pins)))
    else:
        print("  table sizes differ: none")


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Compare a partition's LEF and Liberty views of two layouts.")
    parser.add_argument("--old", required=True, help="folder with the old views")
    parser.add_argument("--new", required=True, help="folder with the new views")
    parser.add_argument("--level", required=True, help="partition name, for example sf_bank")
    args = parser.parse_args()

    suffixes = (".lef", "_slow.lib", "_fast.lib")
    missing = [os.path.join(folder, args.level + suffix)
               for folder in (args.old, args.new) for suffix in suffixes
               if not os.path.isfile(os.path.join(folder, args.level + suffix))]
    if missing:
        sys.exit("view_diff: missing " + ", ".join(missing))

    try:
        views = {}
        for side, folder in (("old", args.old), ("new", args.new)):
            views[side, "lef"] = read_lef(os.path.join(folder, args.level + ".lef"), args.level)
            for corner in ("slow", "fast"):
                views[side, corner] = read_timing_view(os.path.join(folder, f"{args.level}_{corner}.lib"), args.level)
    except (ReadError, OSError, UnicodeDecodeError) as error:
        sys.exit(f"view_diff: cannot read views, so nothing is compared\n  {error}")

    print(f"{args.level} views")
    print(f"  old: {os.path.abspath(args.old)}")
    print(f"  new: {os.path.abspath(args.new)}")
    print()
    compare_lef(views["old", "lef"], views["new", "lef"])
    for corner in ("slow", "fast"):
        compare_corner(corner, views["old", corner], views["new", corner])


main()
