# Layout picture of a placed or finished design, cells coloured by unit, the two
# cull lanes (and their small-primitive tests) in two shades, macros outlined
#
# Run as: klayout -zz -r scripts/layout_image.py -rd boxes=CSV -rd image=PNG

import csv

import pya

colours = {
    "vpc_vtx_queue": 0x1f77b4, "vpc_idx_queue": 0xaec7e8, "vpc_xform": 0x2ca02c,
    "vpc_regs": 0x98df8a, "vpc_cfg_cdc": 0x17becf, "vpc_vbuf": 0x8c564b,
    "vpc_assembly": 0xff7f0e, "vpc_cull_lane": 0x9467bd, "vpc_smallprim": 0xe377c2,
    "vpc_cull_lane_0": 0x6a3d9a, "vpc_cull_lane_1": 0xc5b0d5,
    "vpc_smallprim_0": 0xc51b7d, "vpc_smallprim_1": 0xf7b6d2,
    "vpc_out_pack": 0xd62728, "vpc_release": 0xbcbd22, "vpc_clip_queue": 0x7f7f7f,
    "top": 0x404040, "tap": 0xd0d0d0, "macro": 0x303030, "blockage": 0xff0000,
    "region": 0x000000, "die": 0x000000,
}

# Build one layer for each unit and one for each kind of box
print(f"layout_image: reading {boxes}")
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("vpc")
layers = {}
with open(boxes) as table:
    for kind, name, x0, y0, x1, y1 in csv.reader(table):
        key = name if kind == "cell" else kind
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0, key)
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        top.shapes(layers[key]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for key, layer in layers.items():
    info = layout.get_info(layer)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colours.get(key, 0x000000)
    node.frame_color = colours.get(key, 0x000000)
    node.dither_pattern = {"die": 1, "region": 1, "blockage": 5, "macro": 1}.get(key, 0)
    node.width = 2 if key in ("region", "die", "macro") else 0
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
die = layout.top_cell().dbbox()
width = 900
height = int(width * die.height() / die.width()) + 1
view.save_image(image, width, height)
print(f"layout_image: wrote {image}")
