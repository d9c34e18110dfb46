"""Calabar-ORS layout picture from an instance box dump."""

import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, picture_path = sys.argv[1], sys.argv[2]

# read the boxes, in database units
layout = db.Layout()
top = layout.create_cell("calabar_ors")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["die", "cell", "register", "macro"], 1)}
with open(boxes_path) as boxes:
    for line in boxes:
        kind, *numbers = line.split()
        if kind == "die":
            layout.dbu = 1.0 / int(numbers[4])
            numbers = numbers[:4]
        x0, y0, x1, y1 = (int(value) for value in numbers)
        top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

# draw cells grey, registers blue and macros green on black
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
colours = {"die": 0xffffff, "cell": 0x707070, "register": 0x4080ff, "macro": 0x60d060}
for kind, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source_layer = layout.get_info(layer).layer
    properties.source_datatype = 0
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture_path, 1000, 520)
print(f"picture: {picture_path}")
