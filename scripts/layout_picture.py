"""Draw a placed or routed level as a PNG: die, blockages, macros and standard cells.

usage: $PYTHON_EXE scripts/layout_picture.py BOXES OUT.png
BOXES is the listing that scripts/layout_boxes.tcl writes.
"""
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = {"die": "#000000", "blockage": "#bbbbbb", "macro": "#3a5fcd", "cell": "#d2691e"}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    boxes_file, out = sys.argv[1], sys.argv[2]

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(COLOURS, start=1)}
    with open(boxes_file) as listing:
        for line in listing:
            kind, *corners = line.split()
            if kind not in layers or len(corners) != 4:
                sys.exit(f"layout_picture: cannot read line: {line.strip()}")
            x0, y0, x1, y1 = (float(value) for value in corners)
            shape = db.DBox(x0, y0, x1, y1)
            if kind == "die":
                top.shapes(layers[kind]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                                          db.DPoint(x0, y1), db.DPoint(x0, y0)], 2.0))
            else:
                top.shapes(layers[kind]).insert(shape)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    for kind, colour in COLOURS.items():
        node = lay.LayerProperties()
        node.source = f"{list(COLOURS).index(kind) + 1}/0@{index + 1}"
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.set_config("cell-box-visible", "false")
    view.max_hier()
    view.zoom_fit()
    bbox = layout.top_cell().dbbox()
    height = 600
    view.save_image(out, int(height * bbox.width() / bbox.height()), height)


if __name__ == "__main__":
    main()
