# PNG of the placed top from the boxes that picture_dump.tcl writes, for klayout -zz -r picture.py
#   -rd boxes=FILE -rd out=FILE.png -rd width=PIXELS

import pya

colors = {
    "die": "#ffffff", "keepout": "#e0e0e0", "tile": "#c8d8f0", "sram": "#f0d8a0",
    "capture": "#d04040", "feeder": "#e08020", "ring": "#30a030", "core_ring": "#208080",
    "row": "#8040c0", "pixel": "#2060d0", "other": "#909090", "pin": "#000000",
}
order = list(colors)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("cadc_top")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(order)}
with open(boxes) as handle:
    for line in handle:
        group, *values = line.split()
        x0, y0, x1, y1 = (round(float(value) * 1000) for value in values)
        top.shapes(layers[group]).insert(pya.Box(x0, y0, x1, y1))

gds = out.rsplit(".", 1)[0] + ".gds"
layout.write(gds)
view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
nodes = view.begin_layers()
while not nodes.at_end():
    node = nodes.current()
    info = view.cellview(node.cellview()).layout().get_info(node.layer_index())
    name = order[info.layer - 1]
    color = 0xff000000 | int(colors[name][1:], 16)
    node.fill_color = color
    node.frame_color = 0xff404040 if name in ("tile", "sram", "die") else color
    node.dither_pattern = 0
    view.set_layer_properties(nodes, node)
    nodes.next()
size = int(width)
box = top.dbbox().enlarged(20.0, 20.0)
view.save_image_with_options(out, size, int(size * box.height() / box.width()), 0, 0, 0, box, False)
print(f"picture written to {out}")
