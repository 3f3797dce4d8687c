import os

import pya

lefs = os.environ["IMAGE_LEFS"].split()
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("default-text-size", "0")
view.set_config("background-color", "#ffffff")
view.load_layout(os.environ["IMAGE_DEF"], options, "")
view.load_layer_props(os.environ["IMAGE_LYP"])
view.max_hier()
view.zoom_fit()

# PLACEMENT
for layer in view.each_layer():
    layer.visible = not any(name in layer.name for name in ("Metal2", "Metal3", "Metal4", "TopMetal2"))
width = int(os.environ.get("IMAGE_WIDTH", "3000"))
view.save_image(os.environ["IMAGE_FILE"], width, width * 760 // 3000)
