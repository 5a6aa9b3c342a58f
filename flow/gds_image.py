# ============================================================================
# gds_image.py : picture of the routed GDS with its metal layers
# ============================================================================
import sys

import klayout.db as db
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: gds_image.py GDS PNG")
gds_path, png_path = sys.argv[1:]

# ---- layers ----------------------------------------------------------------
# ASAP7 GDS numbers: M1 19, M2 20, M3 30, ..., M9 90; boundary 100.
layers = [
    (19, "#3050ff"), (20, "#ff4040"), (30, "#30c030"), (40, "#e0c000"),
    (50, "#c040ff"), (60, "#00c0c0"), (70, "#ff8000"), (80, "#808080"),
    (90, "#a0a0a0"),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_path, True)
layout = view.cellview(index).layout()
if layout.top_cell() is None:
    sys.exit(f"gds_image: no top cell in {gds_path}")

view.clear_layers()
for number, colour in layers:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
width = 2000
box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(png_path, width, height)
print(f"gds_image: wrote {png_path} ({width} x {height})")
