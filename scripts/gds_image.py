# Routed layout picture from the GDS

import pya

# Read the GDS with the platform's layer colours
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# Show only the signal routing layers, M2 to M7, and not the straps above them
colours = {20: 0x1f5fbf, 30: 0xc0392b, 40: 0x27ae60, 50: 0xe67e22, 60: 0x8e44ad, 70: 0x6d4c41}
for layer in view.each_layer():
    layer.visible = layer.source_layer in colours and layer.source_datatype == 0
    if layer.visible:
        layer.fill_color = colours[layer.source_layer]
        layer.frame_color = colours[layer.source_layer]
        layer.dither_pattern = 5

# Draw the whole die
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(image, int(width), int(width) // 2)
print(f"gds_image: wrote {image} from {gds}")
