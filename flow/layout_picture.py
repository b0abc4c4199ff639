# ----------------------------------------------------------------------
# layout_picture.py
# Placed layout picture from a box list, with KLayout
# ----------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, image_path = sys.argv[1], sys.argv[2]

# Kind, fill colour and whether the shape is drawn filled
styles = {
    "die":          (0x000000, False),
    "core":         (0x808080, False),
    "cell":         (0x4a7fc1, True),
    "lane":         (0x3fa34d, True),
    "back_channel": (0xd98c1f, True),
    "stream":       (0x9b59b6, True),
    "tap":          (0x202020, True),
    "macro":        (0xb0b0b0, True),
    "blockage":     (0xe03c31, False),
    "pin":          (0xe03c31, True),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(styles)}

with open(boxes_path) as boxes:
    for number, line in enumerate(boxes, 1):
        fields = line.split()
        if len(fields) != 5 or fields[0] not in styles:
            sys.exit(f"layout_picture: cannot read line {number} of {boxes_path}: {line.strip()}")
        x1, y1, x2, y2 = (float(value) for value in fields[1:])
        top.shapes(layers[fields[0]]).insert(db.DBox(x1, y1, x2, y2))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for kind, (colour, filled) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(styles).index(kind)}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if filled else 1
    properties.width = 1 if filled else 2
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(image_path, 1600, 1100)
print(f"layout_picture: wrote {image_path}")
