# ----------------------------------------------------------------------------
# gds_png.py  Routed layout picture of a GDS for the run records
# ----------------------------------------------------------------------------
# $PYTHON_EXE scripts/gds_png.py LAYOUT.gds PICTURE.png [WIDTH]

import sys

import klayout.db as db
import klayout.lay as lay

layout_path, picture_path = sys.argv[1], sys.argv[2]
width_px = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# ASAP7 metal and via layers (GDS layer numbers) and their colours
LAYERS = [
    (19, "M2", 0x4060ff),
    (30, "M3", 0x30b030),
    (40, "M4", 0xe08020),
    (50, "M5", 0xc040c0),
    (60, "M6", 0x20b0b0),
    (70, "M7", 0xd0d020),
    (80, "M8", 0x806040),
    (90, "M9", 0x909090),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(layout_path)
view.max_hier()
view.clear_layers()
for number, name, colour in LAYERS:
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.transparent = True
    view.insert_layer(view.end_layers(), props)
# macro and cell outlines
outline = lay.LayerPropertiesNode()
outline.source = "235/5@1"
outline.frame_color = 0x000000
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)
view.zoom_fit()
box = view.box()
height_px = max(1, int(width_px * box.height() / box.width()))
view.save_image(picture_path, width_px, height_px)
print(f"gds_png: {picture_path} ({width_px} x {height_px})")
