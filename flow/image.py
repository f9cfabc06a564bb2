import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, image_file = sys.argv[1], sys.argv[2]

colours = {
    "die": 0xffffff,
    "core": 0xf4f4f4,
    "link0": 0x4a90d9,
    "link1": 0x7fb8ef,
    "local_in": 0x2e9e6b,
    "local_out": 0x8bd3a9,
    "merge": 0xd9534f,
    "schedule": 0xf0a35e,
    "barrier": 0x9b59b6,
    "config": 0xc9a227,
    "axi": 0x6d4c41,
    "mbist": 0x7f8c8d,
    "tac": 0x34495e,
    "capture": 0x000000,
    "other": 0xb0b0b0,
    "blockage": 0xf5d76e,
    "macro": 0x1f3a93,
    "pin": 0xc0392b,
}

layout = db.Layout()
top = layout.create_cell("etu")
layers = {}
for index, kind in enumerate(colours):
    layers[kind] = layout.layer(index + 1, 0)

with open(boxes_file) as boxes:
    header = boxes.readline().split()
    layout.dbu = 1.0 / int(header[1])
    for line in boxes:
        kind, x0, y0, x1, y1 = line.split()
        top.shapes(layers[kind]).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for kind, colour in colours.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{list(colours).index(kind) + 1}/0@1"
    node.fill_color = colour
    node.frame_color = 0x808080 if kind in ("die", "core") else colour
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 2400, 1000)
