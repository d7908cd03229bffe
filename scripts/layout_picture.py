import os
import re
import pya

definition = os.environ["PICTURE_DEF"]
gds = os.environ["PICTURE_GDS"]
lefs = os.environ.get("PICTURE_LEFS", "").split()
partition_defs = os.environ.get("PICTURE_PARTITIONS", "").split()
picture = os.environ["PICTURE"]
width_px = int(os.environ.get("PICTURE_WIDTH", "640"))


# DEF AND LEF READING
def read_def(path):
    design = {"name": None, "units": 1000.0, "die": None, "components": [], "pins": []}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]
                    design["die"] = list(zip(numbers[0::2], numbers[1::2]))
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                elif words[0] in ("NETS", "SPECIALNETS"):
                    break
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            statement += words
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                design["components"].append(component_of(statement))
            else:
                pin = pin_of(statement)
                if pin:
                    design["pins"].append(pin)
            statement = []
    if design["die"] is None:
        raise RuntimeError(f"{path}: no DIEAREA")
    scale = 1.0 / design["units"]
    design["die"] = [(x * scale, y * scale) for x, y in design["die"]]
    for component in design["components"]:
        if component["location"]:
            component["location"] = tuple(value * scale for value in component["location"])
    for pin in design["pins"]:
        pin["location"] = tuple(value * scale for value in pin["location"])
        pin["shape"] = tuple(value * scale for value in pin["shape"])
    return design


def component_of(words):
    component = {"name": words[1], "master": words[2], "location": None, "orient": "N"}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            component["location"] = (float(words[index + 2]), float(words[index + 3]))
            component["orient"] = words[index + 5]
    return component


def pin_of(words):
    if "POWER" in words or "GROUND" in words:
        return None
    if "LAYER" not in words:
        return None
    pin = {"name": words[1], "location": None}
    layer = words.index("LAYER")
    pin["shape"] = tuple(float(words[layer + offset]) for offset in (3, 4, 7, 8))
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            pin["location"] = (float(words[index + 2]), float(words[index + 3]))
    return pin if pin["location"] else None


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


# DEF puts the lower left corner of the oriented box, not the origin, at the given location.
ORIENTATIONS = {"N": pya.DTrans.R0, "S": pya.DTrans.R180, "E": pya.DTrans.R270, "W": pya.DTrans.R90,
                "FN": pya.DTrans.M90, "FS": pya.DTrans.M0, "FE": pya.DTrans.M45, "FW": pya.DTrans.M135}


def placement(component, size):
    rotation = pya.DTrans(ORIENTATIONS[component["orient"]])
    placed = rotation * pya.DBox(0, 0, size[0], size[1])
    x, y = component["location"]
    return pya.DTrans(x - placed.left, y - placed.bottom) * rotation


def die_polygon(points):
    if len(points) == 2:
        return pya.DPolygon(pya.DBox(points[0][0], points[0][1], points[1][0], points[1][1]))
    return pya.DPolygon([pya.DPoint(x, y) for x, y in points])


PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")

top = read_def(definition)
sizes = read_lef_sizes(lefs)
partitions = {}
for path in partition_defs:
    partition = read_def(path)
    partitions[partition["name"]] = partition


# LAYOUT
layout = pya.Layout()
layout.read(gds)
gds_top = layout.top_cell()
cell = layout.create_cell("picture")
cell.insert(pya.DCellInstArray(gds_top.cell_index(), pya.DTrans()))

ROUTE = [(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)]  # M2 to M7, as M8 and M9 hold only the supply mesh
layers = {}
for name in ("cells", "sram", "partition", "die"):
    layers[name] = layout.layer(200 + len(layers), 0)


# CANVAS
die = die_polygon(top["die"])
die_box = die.bbox()
notch = [point for point in die.each_point_hull()
         if die_box.left < point.x < die_box.right and die_box.bottom < point.y < die_box.top]
margin_px = 46
legend_px = 0 if notch else 220
microns_per_pixel = die_box.width() / (width_px - 2 * margin_px - legend_px)
margin = margin_px * microns_per_pixel
canvas = pya.DBox(die_box.left - margin, die_box.bottom - margin,
                  die_box.right + margin + legend_px * microns_per_pixel, die_box.top + margin)
height_px = int(round(canvas.height() / microns_per_pixel))


def pixel(point):
    return pya.QPointF((point.x - canvas.left) / microns_per_pixel, (canvas.top - point.y) / microns_per_pixel)


# PLACEMENT
cells = pya.Region()
macros = []


def add_cells(design, transformation):
    for component in design["components"]:
        if component["location"] is None or PHYSICAL_ONLY.match(component["master"]):
            continue
        if component["master"] in partitions:
            continue
        if component["master"] not in sizes:
            raise RuntimeError(f"{design['name']}: no LEF size for {component['master']} ({component['name']})")
        size = sizes[component["master"]]
        box = (transformation * placement(component, size)) * pya.DBox(0, 0, size[0], size[1])
        if component["master"].startswith("fakeram"):
            macros.append((component, box))
        else:
            cells.insert(box.to_itype(layout.dbu))


add_cells(top, pya.DTrans())
instances = []
for component in top["components"]:
    partition = partitions.get(component["master"])
    if partition is None or component["location"] is None:
        continue
    outline = die_polygon(partition["die"])
    transformation = placement(component, (outline.bbox().width(), outline.bbox().height()))
    add_cells(partition, transformation)
    instances.append((component["name"], transformation * outline))

cells.merge()
cell.shapes(layers["cells"]).insert(cells)
cell.shapes(layers["die"]).insert(die)
for name, outline in instances:
    cell.shapes(layers["partition"]).insert(outline)
for component, box in macros:
    cell.shapes(layers["sram"]).insert(box)


# RENDERING
# Later entries of the layer list are drawn over earlier ones.
COLOURS = {"route": 0xdde3ec, "cells": 0xf2dfb4, "sram": 0xa9c4ea, "sram_frame": 0x1f4e9c,
           "partition": 0x202020, "die": 0x000000}
view = pya.LayoutView()
view.show_layout(layout, False)
view.active_cellview().cell = cell
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.clear_layers()


def show(layer_index, colour, frame=None, pattern=0, width=1):
    info = layout.get_info(layer_index)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colour
    node.frame_color = colour if frame is None else frame
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)


for number, datatype in ROUTE:
    show(layout.layer(number, datatype), COLOURS["route"])
show(layers["cells"], COLOURS["cells"])
show(layers["sram"], COLOURS["sram"], frame=COLOURS["sram_frame"], width=2)
show(layers["partition"], 0xffffff, frame=COLOURS["partition"], pattern=1, width=3)
show(layers["die"], 0xffffff, frame=COLOURS["die"], pattern=1, width=2)
view.max_hier()
image = view.get_image_with_options(width_px, height_px, 0, 3, 0, canvas, False)


# TEXT AND MARKS
# Text and pin marks are sized in pixels, so they stay legible whatever the die size.
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
CENTRE = pya.Qt.AlignCenter.to_i()
LEFT = (pya.Qt.AlignLeft | pya.Qt.AlignVCenter).to_i()


def font_of(size_px, bold=False):
    font = pya.QFont("DejaVu Sans")
    font.setPixelSize(int(round(size_px)))
    font.setBold(bold)
    return font


def text_size(text, size_px, bold=False):
    metrics = pya.QFontMetricsF(font_of(size_px, bold))
    return metrics.horizontalAdvance(text), metrics.height()


def colour_of(value, alpha=255):
    return pya.QColor((value >> 16) & 255, (value >> 8) & 255, value & 255, alpha)


def label(text, centre, size_px, bold=False, vertical=False, back=True):
    width, height = text_size(text, size_px, bold)
    painter.save()
    painter.translate(pixel(centre))
    if vertical:
        painter.rotate(-90)
    box = pya.QRectF(-width / 2 - 4, -height / 2 - 1, width + 8, height + 2)
    if back:
        painter.setPen(colour_of(0x404040))
        painter.setBrush(pya.QBrush(colour_of(0xffffff, 225)))
        painter.drawRoundedRect(box, 3, 3)
    painter.setFont(font_of(size_px, bold))
    painter.setPen(colour_of(0x101010))
    painter.drawText(box, CENTRE, text)
    painter.restore()


# SRAM names, partition pictures only
if not instances:
    for component, box in macros:
        text = f"{component['name'].split('.')[0]}  {component['master'].split('_')[-1]}"
        vertical = box.height() > box.width()
        across = (box.width() if vertical else box.height()) / microns_per_pixel
        along = (box.height() if vertical else box.width()) / microns_per_pixel
        size = min(13, 0.4 * across)
        while size > 8 and text_size(text, size)[0] > along - 12:
            size -= 1
        label(text, box.center(), size, vertical=vertical)

# Partition names clear of the SRAMs
for name, outline in instances:
    box = outline.bbox()
    width, height = (value * microns_per_pixel + 12 * microns_per_pixel for value in text_size(name, 17, True))
    best = None
    for i in range(1, 20):
        for j in range(1, 20):
            centre = pya.DPoint(box.left + box.width() * i / 20, box.bottom + box.height() * j / 20)
            spot = pya.DBox(centre.x - width / 2, centre.y - height / 2, centre.x + width / 2, centre.y + height / 2)
            if not (box.contains(spot.p1) and box.contains(spot.p2)):
                continue
            if any(spot.overlaps(macro) for _, macro in macros):
                continue
            distance = centre.distance(box.center())
            if best is None or distance < best[0]:
                best = (distance, centre)
    label(name, best[1] if best else box.center(), 17, bold=True)


# PINS
# Ticks coloured by port prefix
PIN_COLOURS = [0xd62728, 0x1f77b4, 0x2ca02c, 0xff7f0e, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf]
OTHER_PINS = 0x7f7f7f


def pin_group(name):
    return name.split("[")[0].split("_")[0]


counts = {}
for pin in top["pins"]:
    counts[pin_group(pin["name"])] = counts.get(pin_group(pin["name"]), 0) + 1
groups = [group for group in sorted(counts, key=lambda group: -counts[group]) if counts[group] >= 3 and group != "clk"]
groups = groups[:len(PIN_COLOURS)]
others = sum(counts[group] for group in counts if group not in groups and group != "clk")


def nearest_on(edge, point):
    direction = edge.d()
    fraction = ((point - edge.p1).sprod(direction)) / direction.sq_length()
    return edge.p1 + direction * min(1.0, max(0.0, fraction))


TICK = 9
edges = list(die.each_edge())
clock_pins = []
painter.setPen(pya.Qt.NoPen)
for pin in top["pins"]:
    point = pya.DPoint(*pin["location"])
    edge = min(edges, key=lambda edge: nearest_on(edge, point).distance(point))
    foot = nearest_on(edge, point)
    outward = pya.DVector(edge.dy(), -edge.dx()) * (1.0 / edge.length())
    if die.inside(foot + outward * (3 * microns_per_pixel)):
        outward = -outward
    group = pin_group(pin["name"])
    if group == "clk":
        away = edge.d() * (1.0 / edge.length())
        if foot.distance(edge.p2) < foot.distance(edge.p1):
            away = -away
        clock_pins.append((pin["name"], foot, outward, away))
        continue
    along = pya.DVector(-outward.y, outward.x) * (0.75 * microns_per_pixel)
    corners = [foot + along, foot - along, foot - along + outward * (TICK * microns_per_pixel),
               foot + along + outward * (TICK * microns_per_pixel)]
    painter.setBrush(pya.QBrush(colour_of(PIN_COLOURS[groups.index(group)] if group in groups else OTHER_PINS)))
    painter.drawPolygon(pya.QPolygonF([pixel(corner) for corner in corners]))


def clock_marker(tip, pointing, size):
    side = pya.QPointF(-pointing.y, pointing.x)
    base = tip + pointing * size
    painter.setPen(pya.Qt.NoPen)
    painter.setBrush(pya.QBrush(colour_of(0x000000)))
    painter.drawPolygon(pya.QPolygonF([tip, base + side * (size * 0.6), base - side * (size * 0.6)]))


# Clock pin marker
for name, foot, outward, away in clock_pins:
    pointing = pya.QPointF(outward.x, -outward.y)
    clock_marker(pixel(foot), pointing, 16)
    width, height = text_size(name, 13)
    sideways = 10 + 4 + 0.5 * (abs(away.x) * width + abs(away.y) * height)
    clear = TICK + 3 + 0.5 * (abs(outward.x) * width + abs(outward.y) * height)
    centre = foot + outward * (clear * microns_per_pixel) + away * (sideways * microns_per_pixel)
    label(name, centre, 13, back=False)


# LEGEND
# In the notch of an L-shaped die, otherwise right of the die
if notch:
    left = pixel(pya.DPoint(max(point.x for point in notch), 0)).x + 24
else:
    left = pixel(pya.DPoint(die_box.right, 0)).x + margin_px
cursor = pixel(pya.DPoint(0, die_box.top)).y + 10
LINE = 21


def legend_text(text, size_px, bold=False):
    global cursor
    width, height = text_size(text, size_px, bold)
    painter.setFont(font_of(size_px, bold))
    painter.setPen(colour_of(0x101010))
    painter.drawText(pya.QRectF(left, cursor - height / 2, width + 4, height), LEFT, text)
    cursor += max(LINE, height + 4)


def legend_entry(text, fill=None, frame=None, tick=None, clock=False):
    global cursor
    swatch = pya.QRectF(left, cursor - 7, 28, 14)
    if clock:
        clock_marker(pya.QPointF(left + 14, cursor - 8), pya.QPointF(0, 1), 16)
    elif tick is not None:
        painter.setPen(pya.Qt.NoPen)
        painter.setBrush(pya.QBrush(colour_of(tick)))
        painter.drawRect(pya.QRectF(left, cursor - 7, 28, 14))
    else:
        pen = pya.QPen(colour_of(frame if frame is not None else fill))
        pen.setWidthF(2.5 if fill is None else 1.5)
        painter.setPen(pen)
        painter.setBrush(pya.QBrush(colour_of(fill)) if fill is not None else pya.QBrush())
        painter.drawRect(swatch)
    width, height = text_size(text, 13)
    painter.setFont(font_of(13))
    painter.setPen(colour_of(0x101010))
    painter.drawText(pya.QRectF(left + 38, cursor - height / 2, width + 4, height), LEFT, text)
    cursor += LINE


legend_text(top["name"], 19, bold=True)
legend_text(f"{die_box.width():.1f} x {die_box.height():.1f} um", 13)
cursor += 6
legend_entry("routing", fill=COLOURS["route"])
legend_entry("standard cells", fill=COLOURS["cells"])
if macros:
    legend_entry(f"SRAMs ({len(macros)})", fill=COLOURS["sram"], frame=COLOURS["sram_frame"])
if instances:
    legend_entry("partitions", frame=COLOURS["partition"])
cursor += 6
for index, group in enumerate(groups):
    legend_entry(f"{group}_* pins ({counts[group]})", tick=PIN_COLOURS[index])
if others:
    legend_entry(f"other pins ({others})", tick=OTHER_PINS)
if clock_pins:
    legend_entry("clock pin", clock=True)

painter.end()
if not image.save(picture):
    raise RuntimeError(f"cannot write {picture}")
