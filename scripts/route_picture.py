"""Calabar-ORS picture of the routed layout.

Usage: route_picture.py GDS BOXES PICTURE

Draws the routing layers M2 to M7 of the final GDS, with the macros' outlines
from the instance box dump of scripts/layout_picture.tcl, because the
macros have no layout of their own and stay empty in the GDS.
"""

import sys

import klayout.db as db
import klayout.lay as lay

gds_path, boxes_path, picture_path = sys.argv[1:4]

layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
if top is None or top.name != "calabar_ors":
    sys.exit(f"route_picture: {gds_path} has no single top cell calabar_ors")

# routing layers, GDS layer numbers of the kit's layer map, lowest first
routing = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
colours = {"M2": 0x3050c0, "M3": 0x30a0a0, "M4": 0x40b040, "M5": 0xc0a030, "M6": 0xd06020, "M7": 0xd03080}
found = {info.layer for info in layout.layer_infos()}
missing = [name for name, number in routing.items() if number not in found]
if missing:
    sys.exit(f"route_picture: no shapes on {', '.join(missing)} in {gds_path}")

# the macros' outlines, on a layer of their own
macro_layer = layout.layer(1000, 0)
macros = 0
scale = None
with open(boxes_path) as boxes:
    for line in boxes:
        kind, *numbers = line.split()
        if kind == "die":
            scale = layout.dbu * int(numbers[4])
            continue
        if kind != "macro":
            continue
        if scale is None:
            sys.exit(f"route_picture: {boxes_path} does not start with the die")
        x0, y0, x1, y1 = (round(int(value) / scale) for value in numbers)
        top.shapes(macro_layer).insert(db.Box(x0, y0, x1, y1))
        macros += 1
if macros == 0:
    sys.exit(f"route_picture: no macro in {boxes_path}")

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
for name, number in routing.items():
    properties = lay.LayerPropertiesNode()
    properties.source_layer = number
    properties.source_datatype = 0
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
properties = lay.LayerPropertiesNode()
properties.source_layer = 1000
properties.source_datatype = 0
properties.fill_color = 0xffffff
properties.frame_color = 0xffffff
properties.dither_pattern = 1
properties.width = 2
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture_path, 1000, 512)
print(f"picture: {picture_path}, {macros} macros")
