# ============================================================================
# route_picture.py : PNG of the routed GDS, signal layers
# ============================================================================

import json
import sys

import klayout.db as kdb
import klayout.lay as klay

gds_path, png_path = sys.argv[1], sys.argv[2]
marks_path = sys.argv[3] if len(sys.argv) > 3 else None

# Layers drawn, lowest first, as GDS layer and colour. The macros' own
# metal and the M8/M9 grid are left out so that the signal wiring shows.
layers = [
    (20, 0x4060a0),   # M2
    (30, 0x40a060),   # M3
    (40, 0xa0a040),   # M4
    (50, 0xc06040),   # M5
    (60, 0xc040c0),   # M6
    (70, 0xe0e0e0),   # M7
]

view = klay.LayoutView()
view.load_layout(gds_path, False)
view.clear_layers()
for number, colour in layers:
    props = klay.LayerPropertiesNode()
    props.source = f"{number}/0"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
# Marked boxes in um, drawn over the wiring on layers of their own: spare
# clusters, the extent of each net an ECO routed again, and the spares it
# connected
if marks_path:
    with open(marks_path) as handle:
        marks = json.load(handle)
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    for number, (name, colour) in enumerate([("clusters", 0x00ffff), ("nets", 0xffffff),
                                             ("cells", 0xff2020)]):
        layer = layout.layer(1000 + number, 0)
        for x0, y0, x1, y1 in marks.get(name, []):
            grow = 2.0 if name == "clusters" else 0.5
            top.shapes(layer).insert(kdb.DBox(x0 - grow, y0 - grow, x1 + grow, y1 + grow))
        props = klay.LayerPropertiesNode()
        props.source = f"{1000 + number}/0"
        props.fill_color = colour
        props.frame_color = colour
        props.width = 3
        props.dither_pattern = 1 if name != "cells" else 0
        view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1400, 820)
print("wrote", png_path)
