# Placement picture from a DEF

import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()

# Read the DEF with the kit's and the design's LEF views
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
lefs = [os.path.join(platform, "lef", name) for name in
        ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef")]
lefs += arguments.lef
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.cell_outline_layer = "OUTLINE"
print(f"reading {arguments.def_file}")
source = db.Layout()
source.read(arguments.def_file, options)
top = source.top_cell()

# Draw each instance as a box: macros, cells, and the die
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("placement")
die_layer = picture.layer(1, 0)
macro_layer = picture.layer(2, 0)
cell_layer = picture.layer(3, 0)
canvas.shapes(die_layer).insert(top.bbox())
macro_area = 1000.0 / (source.dbu * source.dbu)
counts = {"macros": 0, "cells": 0}
for instance in top.each_inst():
    box = instance.bbox()
    if box.area() > macro_area:
        canvas.shapes(macro_layer).insert(box)
        counts["macros"] += 1
    else:
        canvas.shapes(cell_layer).insert(box)
        counts["cells"] += 1
print(f"drew {counts['macros']} macros and {counts['cells']} cells")

# Render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
styles = {(1, 0): ("#000000", 0, 1), (2, 0): ("#3060c0", 1, 2), (3, 0): ("#d04040", 0, 0)}
for (layer, datatype), (color, pattern, width) in styles.items():
    properties = lay.LayerProperties()
    properties.source = f"{layer}/{datatype}"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = pattern if layer != 1 else 1
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(arguments.width * box.height() / box.width())
view.save_image(arguments.out, arguments.width, height)
print(f"wrote {arguments.out} ({arguments.width} x {height})")
