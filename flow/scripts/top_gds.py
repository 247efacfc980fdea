"""Stream the routed top DEF to GDS with the cells', SRAMs' and partitions' layouts."""
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--top", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--lef", action="append", default=[], help="abstract of a block placed in the DEF")
parser.add_argument("--gds", action="append", default=[], help="layout of a macro inside a block")
parser.add_argument("--block-gds", action="append", default=[], help="layout of a block, used when it exists")
args = parser.parse_args()

# The LEFs are given with absolute paths. The platform's .lyt counts its own
# paths from the DEF's folder, and a LEF that is not found there costs the
# GDS its vias with only a warning.
technology = db.Technology()
technology.load(os.path.join(args.platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(args.platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(args.platform, "lef", "sg13g2_stdcell.lef")] + [os.path.abspath(lef) for lef in args.lef]
config.read_lef_with_def = False
config.map_file = os.path.join(args.platform, "sg13g2.map")

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit("gds: no cell %s in %s" % (args.top, args.def_file))

# Each block must sit where the DEF puts it. Its box from the LEF's size,
# under the transformation that the reader gave the instance, is compared
# with the DEF's placement, mirrored instances included, because a layout
# whose extent differs from its abstract moves when mirrored about it.
sizes = {}
for lef in args.lef:
    with open(lef) as file:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([0-9.]+) BY ([0-9.]+) ;", file.read(), re.S):
            sizes[name] = (float(width), float(height))
with open(args.def_file) as file:
    text = file.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
placements = {}
for name, master, x, y, orientation in re.findall(
        r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M):
    if master in sizes:
        placements[name] = (master, int(x) / units, int(y) / units, orientation)
if args.lef and not placements:
    sys.exit("gds: no block of %s placed in %s" % (", ".join(sizes), args.def_file))
for instance in top.each_inst():
    name = instance.property("name") or instance.property(1)
    master = instance.cell.name
    if master not in sizes:
        continue
    width, height = sizes[master]
    box = instance.dcplx_trans * db.DBox(0, 0, width, height)
    matches = [key for key, (cell, x, y, orientation) in placements.items()
               if cell == master and abs(box.left - x) < 1e-3 and abs(box.bottom - y) < 1e-3]
    if len(matches) != 1:
        sys.exit("gds: %s instance at %s (%s) matches no placement in the DEF" % (master, box, instance.dcplx_trans))
    print("gds: %s %s at %.3f %.3f as in the DEF (%s)" % (master, matches[0], box.left, box.bottom, placements[matches[0]][3]))
    del placements[matches[0]]
if placements:
    sys.exit("gds: no instance found for %s" % ", ".join(sorted(placements)))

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
    sys.exit("gds: no via cells after reading the DEF, so a LEF was not read")

# A block's own GDS already holds its SRAMs, so the SRAM files only fill
# cells that are still empty.
missing_blocks = [path for path in args.block_gds if not os.path.exists(path)]
for path in [os.path.join(args.platform, "gds", "sg13g2_stdcell.gds")] + \
        [path for path in args.block_gds if os.path.exists(path)]:
    print("gds: reading %s" % path)
    layout.read(path)
skip = db.LoadLayoutOptions()
skip.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in args.gds:
    print("gds: reading %s where empty" % path)
    layout.read(path, skip)

# Only the design's own tree is written. The SRAM views hold placeholder
# cells without shapes, which the platform lists.
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(args.top).copy_tree(layout.cell(args.top))
placeholders = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = sorted(cell.name for cell in output.each_cell()
               if cell.is_empty() and not cell.name.startswith("VIA_") and not placeholders.match(cell.name))
output.write(args.gds_file)
print("gds: %s, %d cells, %d via cells" % (args.gds_file, output.cells(), vias))
if missing_blocks:
    print("gds: WARNING, no block layout %s, so these cells are empty: %s" % (", ".join(missing_blocks), ", ".join(empty)))
elif empty:
    sys.exit("gds: no layout for %s" % ", ".join(empty))
