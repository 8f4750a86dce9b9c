"""Layout picture of a block's GDS: the routing layers and the macros' outlines.

usage: $PYTHON_EXE flow/lib/gds_picture.py LAYOUT.gds PICTURE.png [WIDTH]

Each metal layer of the platform's GDS map is drawn in a colour of its own,
over a dark background; the cells' own layers are left out so that the wires
can be seen.
"""
import sys

import klayout.db as db
import klayout.lay as lay

# ASAP7 GDS numbers of the routing layers, M1 to M9, with their colours
METALS = [
    (19, "M1", 0x4060ff), (20, "M2", 0x40c0ff), (30, "M3", 0x40ff80),
    (40, "M4", 0xc0ff40), (50, "M5", 0xffc040), (60, "M6", 0xff6040),
    (70, "M7", 0xff40c0), (80, "M8", 0xc080ff), (90, "M9", 0xffffff),
]
BOUNDARY = 235  # the macros' and cells' outline layer


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    gds, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) == 4 else 1600
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds, True)
    layout = view.cellview(index).layout()
    if layout.top_cell() is None:
        sys.exit(f"gds_picture: {gds} has no top cell")
    box = layout.top_cell().dbbox()
    height = max(200, int(width * box.height() / max(box.width(), 1e-9)))
    drawn = 0
    for number, name, colour in METALS:
        found = layout.find_layer(number, 0)
        if found is None:
            continue
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@{index + 1}"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1
        view.insert_layer(view.end_layers(), props)
        drawn += 1
    if drawn == 0:
        sys.exit(f"gds_picture: {gds} holds none of the metal layers")
    view.max_hier()
    view.zoom_fit()
    view.save_image(png, width, height)
    print(f"gds_picture: {png} written, {drawn} metal layers, {width}x{height}")


if __name__ == "__main__":
    main()
