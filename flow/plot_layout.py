#!/usr/bin/env python3
"""Floorplan picture of the kainji_eq GDS: plot_layout.py GDS PNG"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = f"{os.environ['FLOW_HOME']}/platforms/asap7"
MACROS = ["fakeram_256x64", "fakeregfile_128x64"]
WIDTH = 1200
MACRO_LAYER = db.LayerInfo(1000, 0)

# layer, colour, dither pattern and frame width, from the bottom up
# Patterns 2 and 3 are dotted, so the dense straps read as a light tint over the cells.
LAYERS = [
    ("100/0", 0xdadada, 0, 0),
    ("80/0", 0x8cb0e0, 3, 0),
    ("90/0", 0xeab48a, 2, 0),
    ("1000/0", 0x3c4656, 0, 1),
    ("235/0", 0x000000, 1, 1),
]


def macro_size(name):
    with open(f"{PLATFORM}/lef/{name}.lef") as source:
        width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", source.read()).groups()
    return float(width), float(height)


gds_path, png_path = sys.argv[1:3]
view = lay.LayoutView()
view.load_layout(gds_path, True)
layout = view.active_cellview().layout()

# The macros are empty cells in the GDS. We draw their outlines from the LEFs, in this picture only.
macro_layer = layout.layer(MACRO_LAYER)
for name in MACROS:
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"{gds_path} has no cell {name}")
    width, height = macro_size(name)
    cell.shapes(macro_layer).insert(db.DBox(0, 0, width, height))

view.clear_layers()
for source, colour, dither, frame in LAYERS:
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = dither
    properties.width = frame
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
view.save_image(png_path, WIDTH, int(WIDTH * box.height() / box.width()))
print(f"wrote {png_path}")
