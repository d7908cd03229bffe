import os
import re
import pya

definition = os.environ["SPARE_DEF"]
lefs = os.environ.get("PICTURE_LEFS", "").split()
partition_lefs = os.environ.get("SPARE_PARTITION_LEFS", "").split()
picture = os.environ["PICTURE"]
title = os.environ.get("PICTURE_TITLE", "")
width_px = int(os.environ.get("PICTURE_WIDTH", "800"))

RADIUS = 30.0  # Manhattan reach of a cluster centre, um
SPARE = re.compile(r"^spare_c(\d+)_")
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")


# DEF AND LEF READING
def read_def(path):
    design = {"name": None, "units": 1000.0, "die": None, "rows": [], "components": []}
    section = None
    complete = False
    statement = []
    try:
        stream = open(path)
    except OSError as error:
        raise RuntimeError(f"cannot read DEF {path}: {error.strerror}")
    with stream:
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
                elif words[0] == "ROW":
                    design["rows"].append(row_of(words))
                elif words[0] == "COMPONENTS":
                    section = words[0]
                elif words[0] in ("NETS", "SPECIALNETS"):
                    break
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                complete = True
                continue
            statement += words
            if words[-1] != ";":
                continue
            design["components"].append(component_of(statement))
            statement = []
    if design["die"] is None or not complete:
        raise RuntimeError(f"cannot read DEF {path}: no DIEAREA or no complete COMPONENTS section")
    scale = 1.0 / design["units"]
    design["die"] = [(x * scale, y * scale) for x, y in design["die"]]
    for row in design["rows"]:
        row["location"] = tuple(value * scale for value in row["location"])
        row["step"] = tuple(value * scale for value in row["step"])
    for component in design["components"]:
        if component["location"]:
            component["location"] = tuple(value * scale for value in component["location"])
    return design


def row_of(words):
    row = {"site": words[2], "location": (float(words[3]), float(words[4])), "count": (1, 1), "step": (0.0, 0.0)}
    if "DO" in words:
        index = words.index("DO")
        row["count"] = (int(words[index + 1]), int(words[index + 3]))
    if "STEP" in words:
        index = words.index("STEP")
        row["step"] = (float(words[index + 1]), float(words[index + 2]))
    return row


def component_of(words):
    component = {"name": words[1].replace("\\", ""), "master": words[2], "location": None, "orient": "N"}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            component["location"] = (float(words[index + 2]), float(words[index + 3]))
            component["orient"] = words[index + 5]
    return component


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def box_of(component, size):
    width, height = size
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return pya.DBox(x, y, x + width, y + height)


def die_polygon(points):
    if len(points) == 2:
        return pya.DPolygon(pya.DBox(points[0][0], points[0][1], points[1][0], points[1][1]))
    return pya.DPolygon([pya.DPoint(x, y) for x, y in points])


design = read_def(definition)
sizes = read_lef_sizes(lefs)
partition_sizes = read_lef_sizes(partition_lefs)
sizes.update(partition_sizes)


# CELLS BY KIND
cells = []
registers = []
srams = []
partitions = []
clusters = {}
for component in design["components"]:
    if component["location"] is None or PHYSICAL_ONLY.match(component["master"]):
        continue
    if component["master"] not in sizes:
        hint = ", and SPARE_PARTITION_LEFS is empty" if not partition_lefs else ""
        raise RuntimeError(f"no LEF size for {component['master']} ({component['name']}){hint}")
    box = box_of(component, sizes[component["master"]])
    spare = SPARE.match(component["name"])
    if spare:
        clusters.setdefault(int(spare.group(1)), []).append(box)
    elif component["master"] in partition_sizes:
        partitions.append((component["name"], box))
    elif component["master"].startswith("fakeram"):
        srams.append((component, box))
    elif REGISTER.match(component["master"]):
        registers.append(box)
    else:
        cells.append(box)
if not clusters:
    raise RuntimeError(f"no spare cell (spare_cNN_*) in {definition}")

centres = {}
for number, boxes in clusters.items():
    centres[number] = pya.DPoint(sum(box.center().x for box in boxes) / len(boxes),
                                 sum(box.center().y for box in boxes) / len(boxes))


def reached(point):
    return any(abs(point.x - centre.x) + abs(point.y - centre.y) <= RADIUS for centre in centres.values())


beyond = [box for box in registers if not reached(box.center())]
spare_count = sum(len(boxes) for boxes in clusters.values())


# LAYOUT
layout = pya.Layout()
cell = layout.create_cell("picture")
layers = {}
for name in ("rows", "cells", "registers", "sram", "partition", "spares", "die"):
    layers[name] = layout.layer(200 + len(layers), 0)

rows = pya.Region()
for row in design["rows"]:
    if row["site"] not in sizes:
        continue
    site = sizes[row["site"]]
    x, y = row["location"]
    columns, lines = row["count"]
    step_x, step_y = row["step"]
    right = x + (columns - 1) * step_x + site[0]
    top = y + (lines - 1) * step_y + site[1]
    rows.insert(pya.DBox(x, y, right, top).to_itype(layout.dbu))
rows.merge()
cell.shapes(layers["rows"]).insert(rows)
standard = pya.Region()
for box in cells:
    standard.insert(box.to_itype(layout.dbu))
standard.merge()
cell.shapes(layers["cells"]).insert(standard)
for box in registers:
    cell.shapes(layers["registers"]).insert(box)
for component, box in srams:
    cell.shapes(layers["sram"]).insert(box)
for name, box in partitions:
    cell.shapes(layers["partition"]).insert(box)
for boxes in clusters.values():
    for box in boxes:
        cell.shapes(layers["spares"]).insert(box)
die = die_polygon(design["die"])
cell.shapes(layers["die"]).insert(die)


# CANVAS
# The legend goes into the notch of an L-shaped die, otherwise right of the die.
die_box = die.bbox()
notch = [point for point in die.each_point_hull()
         if die_box.left < point.x < die_box.right and die_box.bottom < point.y < die_box.top]
margin_px = 30
title_px = 40
legend_px = 0 if notch else 250
microns_per_pixel = die_box.width() / (width_px - 2 * margin_px - legend_px)
margin = margin_px * microns_per_pixel
canvas = pya.DBox(die_box.left - margin, die_box.bottom - margin,
                  die_box.right + margin + legend_px * microns_per_pixel,
                  die_box.top + margin + title_px * microns_per_pixel)
height_px = int(round(canvas.height() / microns_per_pixel))


def pixel(point):
    return pya.QPointF((point.x - canvas.left) / microns_per_pixel, (canvas.top - point.y) / microns_per_pixel)


# RENDERING
# Later entries of the layer list are drawn over earlier ones.
COLOURS = {"rows": 0xf5f5f5, "cells": 0xdedede, "registers": 0x8a8a8a, "sram": 0xc9d9f0, "sram_frame": 0x1f4e9c,
           "partition": 0x202020, "spares": 0xd81b60, "spares_frame": 0x7a0030, "die": 0x000000,
           "beyond": 0xff8f00}
view = pya.LayoutView()
view.show_layout(layout, False)
view.active_cellview().cell = cell
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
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


show(layers["rows"], COLOURS["rows"])
show(layers["cells"], COLOURS["cells"])
show(layers["sram"], COLOURS["sram"], frame=COLOURS["sram_frame"], width=2)
show(layers["registers"], COLOURS["registers"])
show(layers["partition"], 0xffffff, frame=COLOURS["partition"], pattern=1, width=3)
show(layers["spares"], COLOURS["spares"], frame=COLOURS["spares_frame"])
show(layers["die"], 0xffffff, frame=COLOURS["die"], pattern=1, width=2)
view.max_hier()
image = view.get_image_with_options(width_px, height_px, 0, 3, 0, canvas, False)


# TEXT AND LABELS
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


def label(text, centre, size_px, bold=False, vertical=False, colour=0x101010, frame=0x404040):
    width, height = text_size(text, size_px, bold)
    painter.save()
    painter.translate(centre)
    if vertical:
        painter.rotate(-90)
    box = pya.QRectF(-width / 2 - 4, -height / 2 - 1, width + 8, height + 2)
    painter.setPen(colour_of(frame))
    painter.setBrush(pya.QBrush(colour_of(0xffffff, 225)))
    painter.drawRoundedRect(box, 3, 3)
    painter.setFont(font_of(size_px, bold))
    painter.setPen(colour_of(colour))
    painter.drawText(box, CENTRE, text)
    painter.restore()


# COVERAGE DIAMONDS
# Clipped to the die, as the reach outside it holds no register.
clip = pya.QPainterPath()
clip.addPolygon(pya.QPolygonF([pixel(point) for point in die.each_point_hull()]))
painter.save()
painter.setClipPath(clip)
pen = pya.QPen(colour_of(COLOURS["spares"], 140))
pen.setWidthF(1.2)
painter.setPen(pen)
painter.setBrush(pya.QBrush(colour_of(COLOURS["spares"], 14)))
for centre in centres.values():
    corners = [centre + pya.DVector(RADIUS, 0), centre + pya.DVector(0, RADIUS),
               centre + pya.DVector(-RADIUS, 0), centre + pya.DVector(0, -RADIUS)]
    painter.drawPolygon(pya.QPolygonF([pixel(corner) for corner in corners]))
painter.restore()

# Registers beyond every cluster's reach
painter.setPen(colour_of(0x000000))
painter.setBrush(pya.QBrush(colour_of(COLOURS["beyond"])))
for box in beyond:
    painter.drawEllipse(pixel(box.center()), 3.5, 3.5)


# NAMES
for component, box in srams:
    text = f"{component['name'].split('.')[0]}  {component['master'].split('_')[-1]}"
    vertical = box.height() > box.width()
    across = (box.width() if vertical else box.height()) / microns_per_pixel
    along = (box.height() if vertical else box.width()) / microns_per_pixel
    size = min(13, 0.4 * across)
    while size > 8 and text_size(text, size)[0] > along - 12:
        size -= 1
    label(text, pixel(box.center()), size, vertical=vertical)

for name, box in partitions:
    label(name, pixel(box.center()), 17, bold=True)


# CLUSTERS
# Each cluster is framed, and its number is put on the first side of the frame where it overlaps no other
# cluster or number.
taken = []
frames = {}
for number, boxes in clusters.items():
    extent = pya.DBox()
    for box in boxes:
        extent += box
    corner = pixel(pya.DPoint(extent.left, extent.top))
    far = pixel(pya.DPoint(extent.right, extent.bottom))
    frames[number] = pya.QRectF(corner.x - 4, corner.y - 4, far.x - corner.x + 8, far.y - corner.y + 8)
    taken.append(frames[number])

pen = pya.QPen(colour_of(COLOURS["spares_frame"]))
pen.setWidthF(2)
for number in sorted(clusters):
    frame = frames[number]
    painter.setPen(pen)
    painter.setBrush(pya.QBrush(colour_of(COLOURS["spares"], 60)))
    painter.drawRect(frame)
    text = f"c{number:02d}"
    width, height = text_size(text, 13, True)
    width, height = width + 8, height + 2
    spots = [pya.QPointF(frame.right + 3 + width / 2, frame.center().y),
             pya.QPointF(frame.left - 3 - width / 2, frame.center().y),
             pya.QPointF(frame.center().x, frame.top - 3 - height / 2),
             pya.QPointF(frame.center().x, frame.bottom + 3 + height / 2)]
    chosen = spots[0]
    for spot in spots:
        area = pya.QRectF(spot.x - width / 2, spot.y - height / 2, width, height)
        if not any(area.intersects(other) for other in taken):
            chosen = spot
            break
    taken.append(pya.QRectF(chosen.x - width / 2, chosen.y - height / 2, width, height))
    label(text, chosen, 13, bold=True, colour=COLOURS["spares_frame"], frame=COLOURS["spares_frame"])


# TITLE
heading = f"{title or design['name']}: {len(clusters)} spare clusters"
width, height = text_size(heading, 18, True)
painter.setFont(font_of(18, True))
painter.setPen(colour_of(0x101010))
painter.drawText(pya.QRectF(margin_px, 8, width + 4, height), LEFT, heading)


# LEGEND
if notch:
    left = pixel(pya.DPoint(max(point.x for point in notch), 0)).x + 60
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


def legend_entry(text, fill=None, frame=None, alpha=255, dot=False):
    global cursor
    swatch = pya.QRectF(left, cursor - 7, 28, 14)
    pen = pya.QPen(colour_of(frame if frame is not None else fill))
    pen.setWidthF(1.5)
    painter.setPen(pen)
    painter.setBrush(pya.QBrush(colour_of(fill, alpha)) if fill is not None else pya.QBrush())
    if dot:
        painter.drawEllipse(swatch.center(), 3.5, 3.5)
    else:
        painter.drawRect(swatch)
    width, height = text_size(text, 13)
    painter.setFont(font_of(13))
    painter.setPen(colour_of(0x101010))
    painter.drawText(pya.QRectF(left + 38, cursor - height / 2, width + 4, height), LEFT, text)
    cursor += LINE


legend_text(design["name"], 19, bold=True)
legend_text(f"{die_box.width():.2f} x {die_box.height():.2f} um", 13)
cursor += 6
legend_entry("standard cells", fill=COLOURS["cells"])
legend_entry(f"registers ({len(registers)})", fill=COLOURS["registers"])
if srams:
    legend_entry(f"SRAMs ({len(srams)})", fill=COLOURS["sram"], frame=COLOURS["sram_frame"])
if partitions:
    legend_entry(f"partitions ({len(partitions)})", frame=COLOURS["partition"])
legend_entry(f"spare cells ({spare_count})", fill=COLOURS["spares"], frame=COLOURS["spares_frame"])
legend_entry(f"{RADIUS:.0f} um Manhattan reach", fill=COLOURS["spares"], frame=COLOURS["spares"], alpha=40)
legend_entry(f"registers out of reach ({len(beyond)})", fill=COLOURS["beyond"], frame=0x000000, dot=True)

painter.end()
if not image.save(picture):
    raise RuntimeError(f"cannot write {picture}")
print(f"{picture}: {len(clusters)} clusters, {spare_count} spare cells, {len(beyond)} of {len(registers)} registers beyond {RADIUS:.0f} um")
