"""Draws the routing layers of a GDS as a PNG.

usage: $PYTHON_EXE scripts/gds_picture.py LAYOUT.gds PICTURE.png [LAYER,LAYER,...] [WIDTH]

Without a list, every layer below is drawn; the cell boundary is always drawn.
"""

import sys

import klayout.db as db
import klayout.lay as lay

# ASAP7 GDS layer, name, colour; later entries are drawn on top
LAYERS = [
    (100, "cell boundary", 0xD8D8D8),
    (20, "M2", 0x1F77B4),
    (30, "M3", 0x2CA02C),
    (40, "M4", 0xFF7F0E),
    (50, "M5", 0x9467BD),
    (60, "M6", 0x8C564B),
    (70, "M7", 0xE377C2),
    (80, "M8", 0x7F7F7F),
    (90, "M9", 0xD62728),
]


def main():
    if len(sys.argv) not in (3, 4, 5):
        sys.exit(__doc__)
    gds, picture = sys.argv[1:3]
    known = [name for _, name, _ in LAYERS]
    chosen = sys.argv[3].split(",") if len(sys.argv) >= 4 else known
    unknown = [name for name in chosen if name not in known]
    if unknown:
        sys.exit(f"unknown layers {', '.join(unknown)}; known: {', '.join(known)}")
    width = int(sys.argv[4]) if len(sys.argv) == 5 else 2400

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds, 0)
    layout = view.cellview(index).layout()
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{gds}: {len(tops)} top cells, one expected")
    top = tops[0]
    box = top.dbbox()
    if box.empty():
        sys.exit(f"{gds}: the top cell is empty")

    view.clear_layers()
    for number, name, colour in LAYERS:
        if number != 100 and name not in chosen:
            continue
        if layout.find_layer(number, 0) is None:
            sys.exit(f"{gds}: no shapes on layer {number}/0 ({name})")
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if number == 100 else 0
        properties.transparent = False
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(box)

    height = max(1, round(width * box.height() / box.width()))
    view.save_image(picture, width, height)
    print(f"{picture}: {top.name}, {', '.join(chosen)}, {box.width():.2f} x {box.height():.2f} um, {width} x {height} px")


if __name__ == "__main__":
    main()
