import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, image = sys.argv[1], sys.argv[2]
routed = len(sys.argv) > 3 and sys.argv[3] == "--routing"
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# lef and def
options = db.LoadLayoutOptions()
options.warn_level = 0
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef"))
    + glob.glob(os.path.join(lef_dir, "fake*.lef"))
)
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (100/0)"
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK (101/0)"
lefdef.produce_regions = True
lefdef.region_layer = "REGIONS (102/0)"
lefdef.produce_obstructions = False
lefdef.produce_pins = True
lefdef.produce_routing = routed
lefdef.produce_special_routing = True
lefdef.produce_via_geometry = False
lefdef.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# The die outline moves to a layer of its own, drawn as a frame, so that it does not cover the cells.
layout = view.active_cellview().layout()
top = view.active_cellview().cell
outline = layout.find_layer(100, 0)
die = layout.layer(103, 0)
top.shapes(die).insert(top.shapes(outline))
top.shapes(outline).clear()
view.add_missing_layers()

# Supply straps are drawn faint and cell outlines strong, so the placement reads through the grid.
for layer in view.each_layer():
    source = layer.source
    if "OUTLINE" in source or "100/0" in source:
        layer.fill_color = 0x3060c0
        layer.frame_color = 0x203080
        layer.dither_pattern = 0
        layer.transparent = False
    elif "103/0" in source:
        layer.frame_color = 0x000000
        layer.dither_pattern = 1
        layer.width = 2
    elif "PLACEMENT_BLK" in source or "101/0" in source:
        layer.fill_color = 0xd0d0d0
        layer.frame_color = 0x808080
        layer.dither_pattern = 2
    elif routed and any(f"M{index}" in source for index in range(2, 8)):
        # signal routing, one colour a layer, drawn thin so that congestion shows as density
        index = next(index for index in range(2, 8) if f"M{index}" in source)
        color = [0x40a040, 0xc04040, 0x4040c0, 0xc0a020, 0xa040a0, 0x20a0a0][index - 2]
        layer.fill_color = color
        layer.frame_color = color
        layer.dither_pattern = 1
        layer.visible = "VIA" not in source and "PIN" not in source
    else:
        layer.fill_color = 0xe08040
        layer.frame_color = 0xe08040
        layer.dither_pattern = 5
        layer.visible = "M9" in layer.name or "M9" in source and not routed

view.zoom_fit()
view.save_image(image, 900, 470)
