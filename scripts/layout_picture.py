#!/usr/bin/env python3
"""Draw a small picture of a level's GDS with the kit's layer colours."""
import argparse
import os
import pathlib

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--layers", default="Metal2 Metal3 Metal4 Metal5 TopMetal1",
                    help="layer names to show, the rest are hidden")
parser.add_argument("--fill", action="store_true", help="show the fill of those layers and every level of cells")
parser.add_argument("--box", help="x1,y1,x2,y2 in um, a part of the layout to draw")
args = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(args.gds, True)
view.max_hier()
view.load_layer_props(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))

# Drawing layers only, so that pins, labels and fill do not hide the routing
FILL_DATATYPE = 22
shown = set(args.layers.split())
purposes = {0, FILL_DATATYPE} if args.fill else {0}
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    name = props.name.split(".")[0] if props.name else ""
    purpose = props.source_datatype
    props.visible = name in shown and purpose in purposes
    view.set_layer_properties(layers, props)
    layers.next()

# Macros and cells drawn as boxes, their insides left out
view.min_hier_levels = 0
view.max_hier_levels = 20 if args.fill else 1
view.set_config("default-font-size", "0")
box = view.cellview(index).cell.dbbox()
if args.box:
    box = db.DBox(*[float(value) for value in args.box.split(",")])
height = int(args.width * box.height() / box.width())
view.save_image_with_options(args.png, args.width, height, 0, 1, 0, box, False)
print(f"{args.png}: {args.width} x {height}, {pathlib.Path(args.png).stat().st_size // 1024} KB")
