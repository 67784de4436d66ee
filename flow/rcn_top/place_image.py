"""Draw the placed top from the shapes that place_image.tcl lists."""

import os
import sys

import pya

colours = {
    "die": 0x808080, "slice": 0xc8c8c8, "other": 0x9a9a9a, "input": 0x1f77b4,
    "arbiter": 0xd62728, "merge": 0xff7f0e, "output": 0x2ca02c, "fence": 0x9467bd,
    "registers": 0x8c564b, "spare": 0xe377c2, "pin": 0x000000,
}
# the small kinds are drawn last, so that they stay visible
order = ["die", "slice", "other", "input", "output", "merge", "arbiter", "fence", "registers", "spare", "pin"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("rcn_top")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(order)}
with open(os.environ["SHAPES"]) as shapes:
    for line in shapes:
        kind, *values = line.split()
        x0, y0, x1, y1 = (float(value) for value in values)
        box = pya.DBox(x0, y0, x1, y1)
        if kind == "die":
            top.shapes(layers[kind]).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1),
                                                       pya.DPoint(x0, y1), pya.DPoint(x0, y0)], 1.0))
        else:
            top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
nodes = view.begin_layers()
while not nodes.at_end():
    node = nodes.current().dup()
    kind = order[node.source_layer - 1]
    node.fill_color = colours[kind]
    node.frame_color = colours[kind]
    node.dither_pattern = 2 if kind == "slice" else 0
    view.set_layer_properties(nodes, node)
    nodes.next()
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(os.environ["IMAGE_FILE"], int(os.environ.get("IMAGE_WIDTH", "1200")),
                int(os.environ.get("IMAGE_HEIGHT", "700")))
print(f"place image: {os.environ['IMAGE_FILE']}")
sys.exit(0)
