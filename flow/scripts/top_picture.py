"""Small PNG of a DEF, with an optional heat map of global-route use.

usage: top_picture.py DEF PNG LEF... [--heat FILE]

A heat-map file has one box a line: x0 y0 x1 y1 in um and a use from 0 to 1.
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 900
HEAT_COLORS = [0x2040ff, 0x20c0ff, 0x20ff80, 0xffff20, 0xff9020, 0xff2020]


def main():
    args = sys.argv[1:]
    heat_file = None
    if "--heat" in args:
        index = args.index("--heat")
        heat_file = args[index + 1]
        del args[index:index + 2]
    def_file, png_file, lefs = args[0], args[1], args[2:]

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.produce_placement_blockages = True
    config.produce_regions = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    if heat_file:
        # Heat boxes go on layers of their own, one for each step of use.
        layers = [layout.layer(1000 + step, 0) for step in range(len(HEAT_COLORS))]
        with open(heat_file) as heat:
            for line in heat:
                fields = line.split()
                if len(fields) != 5:
                    continue
                x0, y0, x1, y1, use = (float(field) for field in fields)
                step = min(len(HEAT_COLORS) - 1, int(use * (len(HEAT_COLORS) - 1) + 0.5))
                top.shapes(layers[step]).insert(db.DBox(x0, y0, x1, y1))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.show_layout(layout, True)
    view.max_hier()
    view.add_missing_layers()
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
        if heat_file and info is not None and info.layer >= 1000:
            color = HEAT_COLORS[info.layer - 1000]
            node.fill_color = color
            node.frame_color = color
            node.dither_pattern = 0
            node.visible = True
        elif heat_file:
            # Under a heat map only the outlines stay.
            node.visible = info is not None and "OUTLINE" in info.name
        iterator.next()
    view.zoom_fit()
    box = top.dbbox()
    height = int(WIDTH * box.height() / box.width())
    view.save_image(png_file, WIDTH, height)


if __name__ == "__main__":
    main()
