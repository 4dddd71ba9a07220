# Picture of a GDS with every level of its hierarchy, for the README.
# Usage: $PYTHON_EXE flow/common/gds_picture.py GDS LYP PNG WIDTH
import sys

import klayout.db as db
import klayout.lay as lay

gds, lyp, png, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

view = lay.LayoutView()
view.load_layout(gds)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

cell = view.cellview(0).layout().top_cell()
box = cell.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, width, height)
