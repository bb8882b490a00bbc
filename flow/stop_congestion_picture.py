# =============================================================================
# stop_congestion_picture.py : global-route overflow of the stop as a picture
# =============================================================================

# Run as: klayout -zz -rd def=DEF -rd report=RPT -rd image=PNG -r flow/stop_congestion_picture.py
# Each gcell that the global router's congestion report lists is drawn over
# the die and SRAM outlines, in yellow, orange or red for an overflow of one,
# two, or three tracks and more.

import re
import pya

colours = {"outline": 0x000000, "sram": 0xd9d9d9, "1": 0xffd92f, "2": 0xfc8d62, "3": 0xd62728}

text = open(globals()["def"]).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
srams = re.findall(r"- \S+ fakeram7_64x256 .*?\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", text)

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("ring_stop")
layers = {name: picture.layer(index, 0, name) for index, name in enumerate(colours)}
canvas.shapes(layers["outline"]).insert(pya.DBox(*die))
for x, y, orient in srams:
    left = float(x) / scale
    bottom = float(y) / scale
    canvas.shapes(layers["sram"]).insert(pya.DBox(left, bottom, left + 33.25, bottom + 46.8))

report = open(globals()["report"]).read()
for overflow, x0, y0, x1, y1 in re.findall(
        r"overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report):
    level = str(min(int(overflow), 3))
    canvas.shapes(layers[level]).insert(pya.DBox(float(x0), float(y0), float(x1), float(y1)))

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
    name = list(colours)[properties.source_layer]
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 1 if name == "outline" else 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.max_hier()
view.zoom_fit()
view.save_image(globals()["image"], 1120, 760)
