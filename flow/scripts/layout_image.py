"""Small PNG of a placed DEF, drawn by KLayout with the platform's layer colours."""

import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=1000)
arguments = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(arguments.def_file, options, os.path.join(platform, "sg13g2.lyt"))
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = view.box()
height = int(arguments.width * box.height() / box.width())
view.save_image(arguments.png_file, arguments.width, height)
