#!/usr/bin/env python3
# ------------------------------------------------------------------
# layout_picture.py : small PNG of a block's GDS for the records
# ------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()

if not os.path.isfile(arguments.gds):
    sys.exit(f"layout_picture: {arguments.gds} not found")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cell_view = view.load_layout(arguments.gds, 0)
layout = view.cellview(cell_view).layout()
top = layout.top_cell()

# Drawing layers (GDS layer, datatype) and their colours
layers = [
    ("met1", 68, 20, "#4060c0"),
    ("met2", 69, 20, "#c04040"),
    ("met3", 70, 20, "#40a040"),
    ("met4", 71, 20, "#a040a0"),
    ("met5", 72, 20, "#c0a000"),
]
view.clear_layers()
for name, layer, datatype, colour in layers:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.name = name
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_box(top.dbbox())
height = int(arguments.width * top.dbbox().height() / top.dbbox().width())
view.save_image(arguments.png, arguments.width, height)
print(f"layout_picture: {arguments.png} {arguments.width} x {height}")
