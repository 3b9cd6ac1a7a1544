# ECO 1 layout picture

import os
import re

import pya

# Cells that the ECO added, and where the final DEF places them
with open(os.environ["ECO_CELLS"]) as handle:
    names = set(line.strip() for line in handle if line.strip())
places = {}
with open(os.environ["LAYOUT_DEF"]) as handle:
    in_components = False
    for line in handle:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and match.group(1) in names:
                places[match.group(1)] = (int(match.group(3)), int(match.group(4)))
missing = names - set(places)
if missing:
    raise SystemExit("ECO picture: %d cells not placed in the DEF, first %s" % (len(missing), sorted(missing)[0]))

# Show the upper routing and the die, and each new cell as a 2 um square
view = pya.LayoutView()
view.load_layout(os.environ["LAYOUT_GDS"], True)
view.max_hier()
layout = view.active_cellview().layout()
top = layout.top_cell()
marker = layout.layer(999, 0)
half = int(round(1.0 / layout.dbu))
scale = 1000.0 * layout.dbu
for x, y in places.values():
    cx = int(round(x / (1000.0 * layout.dbu)))
    cy = int(round(y / (1000.0 * layout.dbu)))
    top.shapes(marker).insert(pya.Box(cx - half, cy - half, cx + half, cy + half))
view.add_missing_layers()
shown = {(235, 0), (40, 0), (50, 0), (999, 0)}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    layer = (properties.source_layer, properties.source_datatype)
    properties.visible = layer in shown
    if layer == (999, 0):
        properties.fill_color = 0xff2020
        properties.frame_color = 0xffffff
        properties.dither_pattern = 0
        properties.width = 2
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
view.save_image(os.environ["LAYOUT_PNG"], 900, 625)
print("ECO picture: %d new cells marked in %s" % (len(places), os.environ["LAYOUT_PNG"]))
