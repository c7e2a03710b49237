# Routed layout picture from the GDS

import pya

# Read the GDS with the platform's layer colours
view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()

# Hide the chip-level straps on M8 and M9, which would cover the routing
hidden = {71, 80, 81, 90}
for layer in view.each_layer():
    if layer.source_layer in hidden:
        layer.visible = False

# Draw the whole die
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(image, int(width), int(width) // 2)
print(f"gds_image: wrote {image} from {gds}")
