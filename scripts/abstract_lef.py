# ============================================================================
# abstract_lef.py : LEF abstract of the routed block on its L outline
# ============================================================================
#
#   openroad -python -exit -no_init scripts/abstract_lef.py -- \
#     DB.odb doc/kmc_pins.csv TECH.lef OUT.lef
#
# The outline comes from the frozen pin table, never from the die, so that
# a rectangular die with a blocked notch and a polygon die give the same
# abstract.

import re
import sys
import odb

args = [a for a in sys.argv[1:] if a != "--"]
if len(args) != 4:
    sys.exit("usage: abstract_lef.py DB.odb TABLE.csv TECH.lef OUT.lef")
odb_path, table_path, tech_path, out_path = args


def fail(message):
    sys.exit(f"ABSTRACT FAIL: {message}")


# ----------------------------------------------------------------------------
# Units and outline
# ----------------------------------------------------------------------------

try:
    tech_text = open(tech_path).read()
except OSError:
    fail(f"cannot read {tech_path}")
units = re.search(r"DATABASE\s+MICRONS\s+(\d+)\s*;", tech_text)
grid = re.search(r"MANUFACTURINGGRID\s+([\d.]+)\s*;", tech_text)
if not units or not grid:
    fail(f"no UNITS or MANUFACTURINGGRID in {tech_path}")
lef_units = int(units.group(1))
grid_step = round(float(grid.group(1)) * lef_units)

try:
    header = open(table_path).read()
except OSError:
    fail(f"cannot read {table_path}")
frozen = re.search(r"# outline: box ([\d.]+) x ([\d.]+) um, notch top-right "
                   r"([\d.]+) x ([\d.]+) um", header)
if not frozen:
    fail(f"no outline line in {table_path}")
width, height, notch_width, notch_height = (round(float(v) * lef_units)
                                             for v in frozen.groups())
notch_x, notch_y = width - notch_width, height - notch_height
outline = [(0, 0), (0, height), (notch_x, height), (notch_x, notch_y),
           (width, notch_y), (width, 0)]

db = odb.dbDatabase.create()
db = odb.read_db(db, odb_path)
if db is None or db.getChip() is None:
    fail(f"cannot read {odb_path}")
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
if dbu % lef_units and lef_units % dbu:
    fail(f"database units {dbu} and LEF units {lef_units} do not divide")


def lef(value):
    return round(value * lef_units / dbu)


# The die is either the bounding box (notch blocked by obstructions) or the
# L itself. Either must match the frozen figures.
die = block.getDieArea()
corners = []
for point in block.getDieAreaPolygon().getPoints():
    corner = (lef(point.getX()), lef(point.getY()))
    if corner not in corners:
        corners.append(corner)
if len(corners) == 4:
    if (lef(die.xMin()), lef(die.yMin()), lef(die.xMax()), lef(die.yMax())) != (0, 0, width, height):
        fail(f"die {corners} is not the frozen bounding box")
elif sorted(corners) != sorted(outline):
    fail(f"die polygon {corners} is not the frozen L {outline}")

rows = list(block.getRows())
if not rows:
    fail("no rows, so no site")
site = rows[0].getSite()
site_width, site_height = lef(site.getWidth()), lef(site.getHeight())
for size, step, name in ((width, site_width, "width"), (height, site_height, "height"),
                         (notch_x, site_width, "notch x"), (notch_y, site_height, "notch y")):
    if size % step or size % grid_step:
        fail(f"{name} {size / lef_units} um is off the site {site.getName()} or the grid")


def in_notch(box):
    return box[2] > notch_x and box[3] > notch_y


# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

routing = {layer.getName(): layer for layer in tech.getLayers()
           if layer.getType() == "ROUTING" and 1 <= layer.getRoutingLevel() <= 9}
keepouts = {name: [] for name in routing}
pins = []
for term in sorted(block.getBTerms(), key=lambda t: t.getName()):
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    shapes = []
    for pin in term.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer().getName()
            shape = (lef(box.xMin()), lef(box.yMin()), lef(box.xMax()), lef(box.yMax()))
            if in_notch(shape):
                fail(f"pin {term.getName()} stands in the notch")
            shapes.append((layer, shape))
            keepouts.setdefault(layer, []).append(shape)
    if not shapes:
        fail(f"pin {term.getName()} has no shape")
    use = term.getSigType() if term.getSigType() in ("CLOCK", "ANALOG") else "SIGNAL"
    pins.append((term.getName(), term.getIoType(), use, shapes))

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

supplies = []
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    stripes = [wire for swire in net.getSWires() for wire in swire.getWires()
               if not wire.isVia() and wire.getWireShapeType() == "STRIPE"]
    if not stripes:
        fail(f"supply {net.getName()} has no stripes")
    top = max(wire.getTechLayer().getRoutingLevel() for wire in stripes)
    shapes = []
    for wire in stripes:
        if wire.getTechLayer().getRoutingLevel() != top:
            continue
        layer = wire.getTechLayer().getName()
        shape = (lef(wire.xMin()), lef(wire.yMin()), lef(wire.xMax()), lef(wire.yMax()))
        if in_notch(shape):
            fail(f"supply {net.getName()} has a {layer} stripe in the notch")
        shapes.append((layer, shape))
        keepouts.setdefault(layer, []).append(shape)
    supplies.append((net.getName(), net.getSigType(), sorted(shapes)))
if sorted(name for name, _, _ in supplies) != ["VDD", "VSS"]:
    fail(f"supplies are {[name for name, _, _ in supplies]}, not VDD and VSS")

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------


def subtract(area, holes):
    x0, y0, x1, y1 = area
    holes = [(max(h[0], x0), max(h[1], y0), min(h[2], x1), min(h[3], y1)) for h in holes]
    holes = [h for h in holes if h[0] < h[2] and h[1] < h[3]]
    edges = sorted({x0, x1} | {h[0] for h in holes} | {h[2] for h in holes})
    result, open_rects = [], {}
    for left, right in zip(edges, edges[1:]):
        spans = sorted((h[1], h[3]) for h in holes if h[0] <= left and h[2] >= right)
        free, bottom = [], y0
        for low, high in spans:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < y1:
            free.append((bottom, y1))
        for span in list(open_rects):
            if span not in free:
                result.append((open_rects.pop(span), span[0], left, span[1]))
        for span in free:
            open_rects.setdefault(span, left)
    for span, start in open_rects.items():
        result.append((start, span[0], x1, span[1]))
    return result


# Every routing layer is blocked over the L but for a clearance of one pitch
# around each pin on it, so the top can reach the pin from outside.
halves = [(0, 0, width, notch_y), (0, notch_y, notch_x, height)]
obstructions = []
for level in range(1, 10):
    layer = next(l for l in routing.values() if l.getRoutingLevel() == level)
    clearance = lef(max(layer.getPitchX(), layer.getPitchY(), layer.getPitch()))
    holes = [(x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance)
             for x0, y0, x1, y1 in keepouts.get(layer.getName(), [])]
    rects = [r for half in halves for r in subtract(half, holes)]
    if any(in_notch(r) for r in rects):
        fail(f"{layer.getName()} obstruction reaches into the notch")
    obstructions.append((layer.getName(), rects))

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

places = len(str(lef_units)) - 1


def um(value):
    return f"{value / lef_units:.{places}f}"


def rect(box):
    return "RECT " + " ".join(um(v) for v in box) + " ;"


macro = block.getName()
lines = [
    "VERSION 5.8 ;",
    'BUSBITCHARS "[]" ;',
    'DIVIDERCHAR "/" ;',
    "",
    "UNITS",
    f"  DATABASE MICRONS {lef_units} ;",
    "END UNITS",
    "",
    f"MACRO {macro}",
    "  CLASS BLOCK ;",
    "  ORIGIN 0 0 ;",
    f"  FOREIGN {macro} 0 0 ;",
    f"  SIZE {um(width)} BY {um(height)} ;",
    "  SYMMETRY X Y ;",
]
for name, direction, use, shapes in pins:
    lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT"]
    for layer, box in shapes:
        lines += [f"      LAYER {layer} ;", f"        {rect(box)}"]
    lines += ["    END", f"  END {name}"]
for name, use, shapes in supplies:
    lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;",
              "    PORT"]
    for layer, box in shapes:
        lines += [f"      LAYER {layer} ;", f"        {rect(box)}"]
    lines += ["    END", f"  END {name}"]

# The ASAP7 tech LEF defines no OVERLAP layer, so OpenROAD warns about it
# and drops that one layer. It goes last because OpenROAD then keeps the
# obstructions before it.
lines.append("  OBS")
for layer, rects in obstructions:
    lines.append(f"    LAYER {layer} ;")
    lines += [f"      {rect(r)}" for r in rects]
lines += ["    LAYER OVERLAP ;",
          "      POLYGON " + " ".join(f"{um(x)} {um(y)}" for x, y in outline) + " ;",
          "  END",
          f"END {macro}",
          "",
          "END LIBRARY"]
open(out_path, "w").write("\n".join(lines) + "\n")
count = sum(len(r) for _, r in obstructions)
print(f"wrote {out_path}: {len(pins)} signal pins, "
      f"{sum(len(s) for _, _, s in supplies)} supply stripes, {count} obstruction rectangles")
