# ----------------------------------------------------------------------
# route_picture.py
# Routed layout picture from the final GDS, with KLayout
# ----------------------------------------------------------------------

import sys

import klayout.lay as lay

gds_path, image_path = sys.argv[1], sys.argv[2]

# GDS layer of each routing layer in the platform's layer map, and its colour
metals = {
    "M2": (20, 0x4a7fc1),
    "M3": (30, 0x3fa34d),
    "M4": (40, 0xd98c1f),
    "M5": (50, 0x9b59b6),
    "M6": (60, 0xe03c31),
    "M7": (70, 0x202020),
}

view = lay.LayoutView()
view.load_layout(gds_path, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

# Top-level wiring only; standard cells show as their outlines.
view.max_hier_levels = 1
view.clear_layers()
for name, (layer, colour) in metals.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(image_path, 1500, 1000)
