# The ECO's corner of the bank: its routing, the cells that the ECO added and the top's shapes that stood
# as obstructions, in a window around the new cells. Run by KLayout (make eco-picture); it reads the ECO'd
# bank's DEF and GDS, the cells' LEF views and the context file that the ECO stage wrote.
import os
import re
import pya

definition = os.environ["PICTURE_DEF"]
gds = os.environ["PICTURE_GDS"]
lefs = os.environ["PICTURE_LEFS"].split()
context = os.environ["PICTURE_CONTEXT"]
picture = os.environ["PICTURE"]
title = os.environ.get("PICTURE_TITLE", "")
width_px = int(os.environ.get("PICTURE_WIDTH", "800"))
NEW = re.compile(r"^(eco1_|u_regs\.drop_limit)")

# Cell sizes from the LEF views
sizes = {}
for path in lefs:
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))

# New cells from the DEF
units = 1000.0
new_cells = []
text = open(definition).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
for entry in components.split(";"):
    match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    name = name.replace("\\", "")
    if NEW.match(name):
        if master not in sizes:
            raise RuntimeError(f"no LEF size for {master} ({name})")
        w, h = sizes[master]
        x0, y0 = int(x) / units, int(y) / units
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        new_cells.append((name, pya.DBox(x0, y0, x0 + w, y0 + h)))
if not new_cells:
    raise RuntimeError(f"no new cell in {definition}")

window = pya.DBox()
for name, box in new_cells:
    window += box
window = window.enlarged(4.0, 4.0)

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
marks = layout.layer(210, 0)
obstructions = layout.layer(211, 0)
for name, box in new_cells:
    top.shapes(marks).insert(box.to_itype(layout.dbu))
rects = re.findall(r"findLayer (M\d)\] (-?\d+) (-?\d+) (-?\d+) (-?\d+)\]", open(context).read())
for layer, x1, y1, x2, y2 in rects:
    box = pya.DBox(int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units)
    if box.overlaps(window):
        top.shapes(obstructions).insert(box.to_itype(layout.dbu))

view = pya.LayoutView()
view.show_layout(layout, False)
view.active_cellview().cell = top
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()


def show(layer, datatype, colour, frame=None, pattern=0, width=1):
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.fill_color = colour
    node.frame_color = colour if frame is None else frame
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)


for layer, colour in ((20, 0xc9d4e6), (30, 0xb9e0c2), (40, 0xe6d2b5), (50, 0xd9c2e6)):
    show(layer, 0, colour)
show(210, 0, 0xe07b00, frame=0x8a3b00, width=2)
show(211, 0, 0xd01c1c, frame=0xd01c1c, pattern=1, width=1)
view.max_hier()
height_px = int(round(width_px * window.height() / window.width()))
image = view.get_image_with_options(width_px, height_px, 0, 3, 0, window, False)
painter = pya.QPainter(image)
painter.setPen(pya.QColor(0, 0, 0))
painter.drawText(8, 18, f"{title}: {len(new_cells)} new cells (orange), top's wires as obstructions (red frames)")
painter.drawText(8, 36, f"window ({window.left:.1f}, {window.bottom:.1f}) to ({window.right:.1f}, {window.top:.1f}) um; M2 blue, M3 green, M4 tan, M5 violet")
painter.end()
image.save(picture)
print(f"{picture}: {len(new_cells)} new cells, window {window}")
