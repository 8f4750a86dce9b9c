import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]

# kind: layer, fill colour, frame colour
styles = {
    "die": (0, 0xffffff, 0x000000),
    "blockage": (1, 0xfff2cc, 0xd6b656),
    "cell": (2, 0x6c8ebf, 0x3a5f8f),
    "macro": (3, 0xb85450, 0x7a2e2b),
    "pin": (4, 0x000000, 0x000000),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("TOP")
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in styles.items()}
with open(boxes_file) as handle:
    for line in handle:
        kind, *values = line.split()
        top.shapes(layers[kind]).insert(db.Box(*map(int, values)))

view = lay.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("TOP").cell_index(), index)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for kind, (number, fill, frame) in styles.items():
    props = lay.LayerProperties()
    props.source = f"{number}/0@{index + 1}"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 0 if kind != "die" else 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
box = top.dbbox()
width = 900
height = max(200, int(width * box.height() / box.width()))
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
view.save_image(png_file, width, height)
print(f"wrote {png_file} ({width} x {height})")
