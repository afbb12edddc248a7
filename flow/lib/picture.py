# Layout picture from a DEF

import pya

# Read the DEF over the kit's LEFs
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_placement_blockages = False
options.lefdef_config = config
layout = pya.Layout()
layout.read(def_file, options)
print("picture: read", def_file, "with", len(lefs.split()), "LEFs")

# Draw cells, macros and pins with the layer names of the DEF
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("grid-visible", "false")
view.add_missing_layers()

# Outline the cells, fill the pins and hide the grid
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    if properties.source_name == "OUTLINE":
        properties.dither_pattern = 1
        properties.frame_color = 0x60a0ff
    elif not properties.source_name.endswith(".PIN"):
        properties.visible = False
    else:
        properties.dither_pattern = 0
        properties.fill_color = 0xff4040
        properties.frame_color = 0xff4040
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(png, 1200, 1200)
print("picture: wrote", png)
