# Layout picture of a placed level

import os
import pya

# Read the placed DEF with the technology, cell and macro abstracts
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["IMAGE_LEFS"].split()
config.read_lef_with_def = False
layout = pya.Layout()
layout.read(os.environ["IMAGE_DEF"], options)
print("read", os.environ["IMAGE_DEF"], "with", len(config.lef_files), "LEF files")

# Draw the cells' rails and pins, the macros and the TopMetal1 grid
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.add_missing_layers()
shown = os.environ.get("IMAGE_LAYERS", "Metal1 Metal5.BLK TopMetal1 PLACEMENT_BLK").split()
for layer in view.each_layer():
    layer.visible = layout.get_info(layer.layer_index()).name in shown
view.zoom_fit()
width = int(os.environ.get("IMAGE_WIDTH", "900"))
box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.save_image(os.environ["IMAGE_PNG"], width, height)
print("wrote", os.environ["IMAGE_PNG"], width, "x", height)
