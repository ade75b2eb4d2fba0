# Picture of a placed design: klayout -zz -r scripts/layout_image.py -rd def=X.def -rd png=X.png -rd lefs="a.lef b.lef"
import os

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(name) for name in lefs.split()]
config.produce_cell_outlines = True
config.produce_labels = False
config.produce_pin_names = False
config.produce_lef_labels = False
config.read_lef_with_def = True
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(def_path if "def_path" in globals() else globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-visible", "false")
view.zoom_fit()
width = int(globals().get("width", "1200"))
box = view.cellview(0).cell.dbbox()
height = max(200, int(width * box.height() / max(box.width(), 1)))
view.save_image(png, width, height)
