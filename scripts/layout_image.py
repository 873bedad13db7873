# Layout picture of a level from its DEF: macros, standard cells, supply straps and pins.
# Run as: klayout -zz -rd def_file=F.def -rd lefs="A.lef B.lef" -rd png=OUT.png -r layout_image.py
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Instances go on layers of their own, so macros and cells can be told apart
macro_layer = layout.layer(pya.LayerInfo(1000, 0, "macros"))
cell_layer = layout.layer(pya.LayerInfo(1001, 0, "cells"))
for instance in top.each_inst():
    box = instance.bbox()
    name = instance.cell.name
    if name.startswith("fakeregfile") or name.startswith("dir_"):
        top.shapes(macro_layer).insert(box)
    elif "_ASAP7_75t_" in name and not name.startswith(("TAPCELL", "FILLER", "DECAP")):
        top.shapes(cell_layer).insert(box)
top.clear_insts()

# Colour and dither pattern of each layer shown: 0 solid, 1 hollow, 5 hatched
colors = {
    "macros": (0x3060a0, 5),
    "cells": (0x80c080, 0),
    "M5": (0xc04040, 1),
    "M6": (0xd09030, 1),
    "M7": (0x9050c0, 1),
    "M8": (0x6080d0, 1),
    "M9": (0x40a0a0, 1),
    "OUTLINE": (0x000000, 1),
}
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.add_missing_layers()
for node in view.each_layer():
    name = layout.get_info(node.layer_index()).name or ""
    base = name.split(".")[0]
    node.visible = base in colors and (name == base or name.endswith(".PIN"))
    if node.visible:
        color, pattern = colors[base]
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = pattern
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(height))
