#!/usr/bin/env python3
"""Draws a window of a GDS layout, metal layers M2 to M7 and the cell outlines, as a PNG.

Usage: layout_window.py GDS X1 Y1 X2 Y2 OUT.png [WIDTH]   (window in um)
"""
import sys

import klayout.db as db
import klayout.lay as lay

# ASAP7 GDS layers and their colors
LAYERS = [
    ("M2", 20, 0x4080ff),
    ("M3", 30, 0x40c040),
    ("M4", 40, 0xff8000),
    ("M5", 50, 0xc040c0),
    ("M6", 60, 0xff2020),
    ("M7", 70, 0x20c0c0),
    ("BOUNDARY", 100, 0x000000),
]

gds, x1, y1, x2, y2, out = sys.argv[1], *map(float, sys.argv[2:6]), sys.argv[6]
width = int(sys.argv[7]) if len(sys.argv) > 7 else 1000
height = int(width * (y2 - y1) / (x2 - x1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
for name, layer, color in LAYERS:
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/0@{index + 1}"
    props.name = name
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 5 if name != "BOUNDARY" else 1
    view.insert_layer(view.end_layers(), props)
view.zoom_box(db.DBox(x1, y1, x2, y2))
view.save_image(out, width, height)
