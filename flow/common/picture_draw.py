# ============================================================================
# picture_draw.py : render a block's shape dump to PNG
# ============================================================================

# Usage: PICTURE_DUMP=<text> PICTURE_PNG=<png> klayout -b -r picture_draw.py
# (or python3 with the klayout module)

import os

import klayout.db as db
import klayout.lay as lay

COLOURS = {
    "die":      0xffffff,
    "core":     0xf7f7f7,
    "soft":     0xfff1c9,
    "blockage": 0xf3d9a6,
    "ring":     0xd9d9d9,
    "pad":      0x8e7cc3,
    "macro":    0x7d8a99,
    "logic":    0x6fa8dc,
    "buffer":   0x93c47d,
    "tie":      0xb4a7d6,
    "flop":     0xe06666,
    "pin":      0x000000,
    "mark":     0xff9900,
}
ORDER = list(COLOURS)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(ORDER)}

with open(os.environ["PICTURE_DUMP"]) as dump:
    for line in dump:
        kind, *values = line.split()
        x1, y1, x2, y2 = map(int, values)
        if kind == "pin":
            y2 = max(y2, y1 + 6000)
        top.shapes(layers[kind]).insert(db.Box(x1, y1, x2, y2))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("picture").cell_index(), index)
for kind in ORDER:
    node = lay.LayerPropertiesNode()
    node.source = "%d/0@%d" % (ORDER.index(kind) + 1, index + 1)
    node.fill_color = COLOURS[kind]
    node.frame_color = 0x444444 if kind in ("die", "macro", "pad", "mark") else COLOURS[kind]
    node.dither_pattern = 2 if kind == "soft" else 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
size = int(os.environ.get("PICTURE_SIZE", "1000"))
view.save_image(os.environ["PICTURE_PNG"], size, size)
