"""Draws a GDS with the platform's layer colours as a PNG.

usage: $PYTHON_EXE scripts/gds_picture.py LAYOUT.gds LAYERS.lyp PICTURE.png [WIDTH]
"""

import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    gds, layer_properties, picture = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) == 5 else 2400

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds, 0)
    view.load_layer_props(layer_properties)
    view.max_hier()
    layout = view.cellview(index).layout()
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{gds}: {len(tops)} top cells, one expected")
    top = tops[0]
    box = top.dbbox()
    if box.empty():
        sys.exit(f"{gds}: the top cell is empty")
    view.zoom_box(box)

    height = max(1, round(width * box.height() / box.width()))
    view.save_image(picture, width, height)
    print(f"{picture}: {top.name}, {box.width():.2f} x {box.height():.2f} um, {width} x {height} px")


if __name__ == "__main__":
    main()
