# ============================================================================
# image.py : PNG of a stage from image.tcl's boxes
# ============================================================================
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, png_path = sys.argv[1], sys.argv[2]

# ---- boxes -----------------------------------------------------------------
style = {
    "DIE": ("#000000", 1, 1),
    "CORE": ("#808080", 1, 1),
    "TAP": ("#c8c8c8", 0, 0),
    "LOGIC": ("#9cc3e8", 0, 0),
    "REGISTER": ("#e5a04c", 0, 0),
    "CLOCK_GATE": ("#d0202a", 2, 0),
    "BLOCKAGE": ("#b0b020", 1, 5),
    "MACRO": ("#34445f", 1, 0),
    "PIN": ("#d0202a", 2, 0),
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("isq")
layers = {kind: layout.layer(db.LayerInfo(kind)) for kind in style}
with open(boxes_path) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (round(float(value) / layout.dbu) for value in corners)
        top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))

# ---- view ------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, True)
view.max_hier_levels = 1
view.clear_layers()
for kind, (color, width, pattern) in style.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{kind}@1"
    properties.fill_color = int(color[1:], 16) | 0xFF000000
    properties.frame_color = int(color[1:], 16) | 0xFF000000
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.update_content()
view.zoom_fit()
view.save_image(png_path, 1800, 1250)
print(f"image: {png_path}")
