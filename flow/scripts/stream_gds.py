"""Stream a routed DEF to GDS with the standard cells' and SRAMs' layouts."""
import os
import re
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform_dir, mem_dir = [os.path.abspath(path) for path in sys.argv[3:5]]

# The LEFs are given with absolute paths. KLayout counts a relative LEF path
# from the DEF's folder, and a LEF that is not found there costs the GDS its
# vias, or an SRAM its size, with only a warning. Without the size, a
# mirrored (FS) SRAM is placed one macro height too low.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
with open(def_file) as handle:
    masters = set(re.findall(r"^\s*-\s+\S+\s+(RM_\w+)", handle.read(), re.M))
macro_lefs = [os.path.join(mem_dir, name + ".lef") for name in sorted(masters)]
config.lef_files = [os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef")] + macro_lefs
missing = [path for path in config.lef_files if not os.path.isfile(path)]
if missing:
    sys.exit("stream: no LEF at %s" % ", ".join(missing))
config.map_file = os.path.join(platform_dir, "sg13g2.map")

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cells()[0] if len(layout.top_cells()) == 1 else None
if top is None:
    sys.exit("stream: the DEF gives %d top cells" % len(layout.top_cells()))
design = top.name

# Cell views from the LEFs are emptied, then filled from the GDS files
vias = 0
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA_"):
        vias += 1
        continue
    cell.clear()
if vias == 0:
    sys.exit("stream: no via cells after reading the DEF, so a LEF was not read")

gds_files = [os.path.join(platform_dir, "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(mem_dir, name + ".gds") for name in sorted(masters)]
for path in gds_files:
    print("stream: reading %s" % path)
    layout.read(path)

# Only the design's own tree is written
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(layout.cell(design))
# The SRAM layouts hold empty bit-cell placeholders, as the platform allows
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
empty = [cell.name for cell in output.each_cell()
         if cell.is_empty() and not cell.name.startswith("VIA_") and not placeholder.match(cell.name)]
if empty:
    sys.exit("stream: no layout for %s" % ", ".join(sorted(empty)))
output.write(gds_file)
print("stream: %s, %d cells, %d via cells, %d GDS files" % (gds_file, output.cells(), vias, len(gds_files)))
