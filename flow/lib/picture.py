# Placement picture by unit

import pya

# Colours of the units, in data-flow order
colours = {
    "u_ingest": 0x4e79a7, "u_splitter": 0xf28e2b, "u_header": 0xe15759,
    "u_delta": 0x76b7b2, "u_walker": 0x59a14f, "u_scatter": 0xedc948,
    "u_banks": 0xb07aa1, "u_xbar": 0xff9da7, "u_regs": 0x9c755f,
    "u_control": 0xbab0ac, "u_mbist": 0x86bcb6, "other": 0x808080,
}

# Read the dump into one layer per unit
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
scale = 1.0
with open(tsv) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        kind, unit = fields[0], fields[1]
        x0, y0, x1, y1 = (int(value) for value in fields[2:6])
        if kind == "die":
            scale = 1000.0 / int(fields[6])
            key = "die"
        elif kind == "macro":
            key = "lane" if "lane" in unit else "macro"
        elif kind == "pin":
            key = "pin"
        else:
            key = unit if unit in colours else "other"
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0, key)
        box = pya.Box(int(x0 * scale), int(y0 * scale), int(x1 * scale), int(y1 * scale))
        top.shapes(layers[key]).insert(box)

# Draw the layers with their colours
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for key, index in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.source = f"{layout.get_info(index).layer}/0"
    properties.name = key
    if key == "die":
        properties.dither_pattern = 1
        properties.fill_color = 0xffffff
        properties.frame_color = 0x000000
    elif key in ("macro", "lane"):
        properties.dither_pattern = 5
        properties.fill_color = 0x404040
        properties.frame_color = 0x000000
    elif key == "pin":
        properties.dither_pattern = 0
        properties.fill_color = 0xd00000
        properties.frame_color = 0xd00000
    else:
        properties.dither_pattern = 0
        properties.fill_color = colours.get(key, 0x808080)
        properties.frame_color = colours.get(key, 0x808080)
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()

# Save at the die's aspect ratio
box = top.bbox()
width = 1200
height = max(200, int(width * box.height() / box.width()))
if height > 1600:
    width = int(width * 1600 / height)
    height = 1600
view.save_image(png, width, height)
print("picture: wrote", png, width, "x", height, "with layers", ", ".join(sorted(layers)))
