"""Draw a routed level from its GDS as a PNG, with the platform's layer colours.

usage: $PYTHON_EXE scripts/gds_picture.py LAYOUT.gds LAYERS.lyp OUT.png [WIDTH]
The picture shows every layer of the layout, flattened to the top cell, at WIDTH pixels (1600 by
default) and the die's aspect ratio.
"""
import sys

import klayout.lay as lay


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    gds, lyp, out = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) == 5 else 1600
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds, True)
    if not view.load_layer_props(lyp):
        sys.exit(f"gds_picture: cannot read {lyp}")
    view.max_hier()
    view.zoom_fit()
    box = view.cellview(index).cell.dbbox()
    height = max(1, int(width * box.height() / box.width()))
    view.save_image(out, width, height)
    print(f"gds_picture: {out}, {width} x {height} pixels, {box.width():.0f} x {box.height():.0f} um")


if __name__ == "__main__":
    main()
