# ============================================================================
# views_notch_shape.py : block GDS with one M2 shape in the notch
# ============================================================================
#
# fails with: 1 layers have shapes in the notch

import re
import sys

import klayout.db as kdb

table, out = sys.argv[1:3]
width, height, notch_width, notch_height = (float(v) for v in re.search(
    r"# outline: box ([\d.]+) x ([\d.]+) um, notch top-right ([\d.]+) x ([\d.]+) um",
    open(table).read()).groups())
notch_x, notch_y = width - notch_width, height - notch_height

layout = kdb.Layout()
layout.dbu = 0.00025
top = layout.create_cell("kmc")
outline = [(0, 0), (0, height), (notch_x, height), (notch_x, notch_y), (width, notch_y), (width, 0)]
top.shapes(layout.layer(235, 0)).insert(
    kdb.DPolygon([kdb.DPoint(x, y) for x, y in outline]))
top.shapes(layout.layer(20, 0)).insert(kdb.DBox(100.0, 50.0, 101.0, 50.018))
top.shapes(layout.layer(20, 0)).insert(kdb.DBox(260.0, 150.0, 261.0, 150.018))
layout.write(out)
