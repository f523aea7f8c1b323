# Layout picture

import os

import pya

outline_file = os.environ["IMAGE_OUTLINES"]
png_file = os.environ["IMAGE_PNG"]
print(f"Reading {outline_file}")

# Draw each kind of outline on a layer of its own
styles = {
    "die": (0, 0x000000, 1, False),
    "halo": (1, 0xe8b060, 2, False),
    "cell": (2, 0x58a858, 0, False),
    "flop": (3, 0x206020, 0, False),
    "macro": (4, 0x4060c0, 0, True),
    "pad": (5, 0xc07830, 0, True),
}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("jialing_chip")
layers = {kind: layout.layer(number, 0) for kind, (number, _, _, _) in styles.items()}
count = 0
with open(outline_file) as lines:
    for line in lines:
        kind, *corners = line.split()
        x1, y1, x2, y2 = (float(value) for value in corners)
        box = pya.DBox(x1, y1, x2, y2)
        if kind == "die":
            top.shapes(layers[kind]).insert(pya.DPath([pya.DPoint(x1, y1), pya.DPoint(x2, y1), pya.DPoint(x2, y2), pya.DPoint(x1, y2), pya.DPoint(x1, y1)], 4.0))
        else:
            top.shapes(layers[kind]).insert(box)
        count += 1
print(f"Drew {count} outlines")

# Render the picture
view = pya.LayoutView()
cellview = view.cellview(view.create_layout(False))
cellview.layout().assign(layout)
cellview.cell_name = top.name
view.clear_layers()
for kind, (number, color, dither, frame) in styles.items():
    node = pya.LayerPropertiesNode()
    node.name = kind
    node.source = f"{number}/0"
    node.fill_color = color
    node.frame_color = color if frame or kind == "die" else color
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(os.environ.get("IMAGE_WIDTH", "800")), int(os.environ.get("IMAGE_HEIGHT", "760")))
print(f"Wrote {png_file} ({os.path.getsize(png_file)} bytes)")
