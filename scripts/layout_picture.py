"""Render a placed or routed level to PNG from its DEF and LEF views.

usage: $PYTHON_EXE scripts/layout_picture.py OUT.png DEF LEF [LEF ...]
"""
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    out, def_file, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]

    options = db.LoadLayoutOptions()
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lefs
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    options.lefdef_config = config

    view = lay.LayoutView()
    view.load_layout(def_file, options, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-text-transform", "false")
    view.set_config("cell-box-color", "#000000")
    view.zoom_fit()
    box = view.box()
    height = 800
    width = int(height * box.width() / box.height())
    view.save_image(out, width, height)


if __name__ == "__main__":
    main()
