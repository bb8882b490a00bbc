# =============================================================================
# stop_picture.py : layout picture of the placed stop by unit
# =============================================================================

# Run as: klayout -zz -rd def=DEF -rd image=PNG -r flow/stop_picture.py
# Each placed cell is drawn in the colour of the unit that holds it, beside
# the SRAM outlines, so the picture shows how the logic follows the data flow.

import os
import re
import pya

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
lefs = ["asap7sc7p5t_28_L_1x_220121a.lef", "fakeram7_64x256.lef"]

units = {
    "u_cw_slot": 0xd62728, "u_cw_queue": 0xff9896,
    "u_ccw_slot": 0x1f77b4, "u_ccw_queue": 0x9ecae1,
    "u_injector": 0x2ca02c, "u_arbiter": 0xbcbd22,
    "u_reorder": 0x9467bd, "u_drain": 0xff7f0e,
    "other": 0x7f7f7f, "sram": 0xd9d9d9, "outline": 0x000000,
}

# Cell sizes
sizes = {}
for name in lefs:
    macro = None
    for line in open(os.path.join(platform, name)):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# Placed components
text = open(globals()["def"]).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placement = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", re.S)

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("ring_stop")
layers = {unit: picture.layer(index, 0, unit) for index, unit in enumerate(units)}
canvas.shapes(layers["outline"]).insert(pya.DBox(*die))

for component in section.split(";"):
    found = placement.search(component)
    if not found:
        continue
    name, master, x, y, orient = found.groups()
    if master not in sizes or master.startswith(("TAPCELL", "FILLER")):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = float(x) / scale
    bottom = float(y) / scale
    if master.startswith("fakeram"):
        unit = "sram"
    else:
        unit = name.replace("\\", "").split("/")[0] if "/" in name else "other"
        unit = unit if unit in units else "other"
    canvas.shapes(layers[unit]).insert(pya.DBox(left, bottom, left + width, bottom + height))

# The view reads the picture back from a file next to the image.
shapes = globals()["image"].rsplit(".", 1)[0] + ".oas"
picture.write(shapes)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(shapes, True)

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    unit = list(units)[properties.source_layer]
    properties.fill_color = units[unit]
    properties.frame_color = units[unit]
    properties.dither_pattern = 1 if unit == "outline" else 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.max_hier()
view.zoom_fit()
view.save_image(globals()["image"], 1800, 1230)
