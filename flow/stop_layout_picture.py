# =============================================================================
# stop_layout_picture.py : picture of the routed stop's metal layers
# =============================================================================

# Run as: klayout -zz -rd gds=GDS -rd image=PNG -r flow/stop_layout_picture.py
# Only the routing layers are drawn, M1 to M6 with their vias hidden, over
# the cell outlines, so the picture stays small and shows where wiring runs.

import pya

layers = {
    (19, 0): 0x8c8c8c, (20, 0): 0x1f77b4, (30, 0): 0x2ca02c,
    (40, 0): 0xd62728, (50, 0): 0x9467bd, (60, 0): 0xff7f0e,
}

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(globals()["gds"], True)
view.max_hier()

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    key = (properties.source_layer, properties.source_datatype)
    properties.visible = key in layers
    if key in layers:
        properties.fill_color = layers[key]
        properties.frame_color = layers[key]
        properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(globals()["image"], 1400, 950)
