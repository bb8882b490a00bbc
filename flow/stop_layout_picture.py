# =============================================================================
# stop_layout_picture.py : picture of the routed stop's signal wiring
# =============================================================================

# Run as: klayout -zz -rd def=DEF -rd tech=LYT -rd image=PNG -r flow/stop_layout_picture.py
# The DEF is read with the technology file that streams the GDS. Signal wires
# on M2 to M6 are drawn in a colour a layer, without vias, pins or cells. The
# supply grid goes to its own datatype and stays hidden, since its rails and
# straps would cover the wiring.

import pya

colours = {20: 0x1f77b4, 30: 0x2ca02c, 40: 0xd62728, 50: 0x9467bd, 60: 0xff7f0e}
supply_datatype = 10

technology = pya.Technology()
technology.load(globals()["tech"])
options = technology.load_layout_options
options.lefdef_config.special_routing_datatype = supply_datatype
options.lefdef_config.produce_obstructions = False
options.lefdef_config.produce_via_geometry = False
options.lefdef_config.produce_pins = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_cell_outlines = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()
layout.flatten(top.cell_index(), -1, True)
shapes = globals()["image"].rsplit(".", 1)[0] + ".oas"
layout.write(shapes)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(shapes, True)
view.max_hier()

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    shown = properties.source_layer in colours and properties.source_datatype == 0
    properties.visible = shown
    if shown:
        properties.fill_color = colours[properties.source_layer]
        properties.frame_color = colours[properties.source_layer]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(globals()["image"], 1400, 950)
