# Layout picture with spare islands marked

import os
import re

import pya

# Spare cells by island, and the used ones when a list is given
used = set()
if os.environ.get("MARK_USED"):
    with open(os.environ["MARK_USED"]) as handle:
        used = set(line.split()[0] for line in handle if line.strip() and not line.startswith("#"))
islands = {}
used_places = []
with open(os.environ["LAYOUT_DEF"]) as handle:
    in_components = False
    for line in handle:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(spare_(\d+)_\S+)\s+\S+.*PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                place = (int(match.group(3)), int(match.group(4)))
                islands.setdefault(match.group(2), []).append(place)
                if match.group(1) in used:
                    used_places.append(place)
if not islands:
    raise SystemExit("spare picture: no spare cell in %s" % os.environ["LAYOUT_DEF"])
if len(used_places) != len(used):
    raise SystemExit("spare picture: %d used spares listed, %d found" % (len(used), len(used_places)))

# Show the upper routing and the die, each island as a 3 um square at the
# centre of its cells and each used spare as a 1.5 um square
view = pya.LayoutView()
view.load_layout(os.environ["LAYOUT_GDS"], True)
view.max_hier()
layout = view.active_cellview().layout()
top = layout.top_cell()
island_layer = layout.layer(998, 0)
used_layer = layout.layer(999, 0)
def mark(layer, x, y, size):
    half = int(round(size / 2 / layout.dbu))
    cx = int(round(x / (1000.0 * layout.dbu)))
    cy = int(round(y / (1000.0 * layout.dbu)))
    top.shapes(layer).insert(pya.Box(cx - half, cy - half, cx + half, cy + half))
for places in islands.values():
    mark(island_layer, sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places), 3.0)
for x, y in used_places:
    mark(used_layer, x, y, 1.5)
view.add_missing_layers()
shown = {(235, 0), (40, 0), (50, 0), (998, 0), (999, 0)}
colours = {(998, 0): 0x20c0ff, (999, 0): 0xff2020}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    layer = (properties.source_layer, properties.source_datatype)
    properties.visible = layer in shown
    if layer in colours:
        properties.fill_color = colours[layer]
        properties.frame_color = 0xffffff
        properties.dither_pattern = 0
        properties.width = 2
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
view.save_image(os.environ["LAYOUT_PNG"], 900, 625)
print("spare picture: %d islands and %d used spares marked in %s" % (len(islands), len(used_places), os.environ["LAYOUT_PNG"]))
