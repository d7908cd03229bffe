import os
import pya

gds = os.environ["PICTURE_GDS"]
picture = os.environ["PICTURE"]
size = int(os.environ.get("PICTURE_SIZE", "800"))

# LAYERS SHOWN
# Metals M1 to M7 and the SRAM outlines; supply-only M8 and M9 would hide the cells.
shown = {(19, 0), (20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)}
colours = [0x3050ff, 0x30b030, 0xd04040, 0xc0a000, 0x9040c0, 0x20a0a0, 0x808080]

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

layout = view.cellview(0).layout()
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    info = layout.get_info(properties.layer_index())
    key = (info.layer, info.datatype)
    properties.visible = key in shown
    if key in shown:
        colour = colours[sorted(shown).index(key)]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.zoom_fit()
view.save_image(picture, size, size)
