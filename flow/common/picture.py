# PNG of a placed or routed DEF, for klayout -zz -r picture.py
#   -rd def_file=FILE -rd lefs="TECH.lef CELLS.lef ..." -rd out=FILE.png -rd width=PIXELS -rd routed=0|1

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = False
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# Standard cells come from LEF as ghost cells, drawn as frames. Their names
# are kept off by a minimum label size larger than any cell.
view.set_config("inst-color", "#8aa0b8")
view.set_config("min-inst-label-size", "100000")

# The die, the grid's straps and stripes, and the pins
styles = {
    "OUTLINE": (0x000000, 1),
    "Metal4": (0xD08030, 0),
    "Metal5": (0xB03040, 9),
    "Metal2.PIN": (0x2050B0, 0),
    "Metal3.PIN": (0x208020, 0),
}
# Signal wiring of a routed layout, light so the grid stays readable
if globals().get("routed", "0") == "1":
    styles["Metal2"] = (0x9fb8e0, 0)
    styles["Metal3"] = (0xa8d8a8, 0)
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = view.cellview(node.cellview()).layout().get_info(node.layer_index()).name
    style = styles.get(name)
    node.visible = style is not None
    if style:
        node.fill_color = style[0]
        node.frame_color = style[0]
        node.dither_pattern = style[1]
    view.set_layer_properties(layers, node)
    layers.next()

size = int(width) if "width" in globals() else 1600
box = view.cellview(0).layout().top_cell().dbbox()
height = int(size * box.height() / box.width())
view.save_image_with_options(out, size, height, 0, 0, 0, box, False)
print(f"picture written to {out}")
