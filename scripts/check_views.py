# ============================================================================
# check_views.py : hand-off views against the frozen outline and pins
# ============================================================================
#
#   $PYTHON_EXE scripts/check_views.py VIEWS_DIR --table doc/kmc_pins.csv \
#     --flow-home FLOW_HOME --odb 6_final.odb [--sdc "FUNC.sdc FLOW.sdc"] \
#     --config signoff/kmc.toml --signoff-dir build/signoff/kmc \
#     [--only lef,gds,liberty,timing,netlist,sdc] [--corners SS,TT,FF]
#
# timing: the block is timed with --sdc, by default the files that the
# configuration names for mode func.
# netlist: kmc.v is the netlist that the sign-off run read (layout/final.v).
# sdc: each mode's kmc_MODE.sdc names, with their hashes, the files that
# the configuration gives sign-off for the mode, and holds the same
# constraints as sign-off's effective SDC of the mode at TT.
#
# Every miss prints one "VIEW FAIL" line and the run exits with status 1.

import argparse
import collections
import glob
import gzip
import hashlib
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as kdb

from config_modes import ROOT, ConfigError, read_modes

SECTIONS = ["lef", "gds", "liberty", "timing", "netlist", "sdc"]
TOLERANCE_PS = 3.0
INPUT_GROUP = r"cmd_in_valid|cmd_in_data\[\d+\]"
OUTPUT_GROUP = r"cmd_out_valid|cmd_out_data\[\d+\]"
TIMEOUT_S = 1800

parser = argparse.ArgumentParser()
parser.add_argument("views")
parser.add_argument("--table", required=True)
parser.add_argument("--flow-home", required=True)
parser.add_argument("--odb", required=True)
parser.add_argument("--sdc")
parser.add_argument("--config", required=True)
parser.add_argument("--signoff-dir", required=True)
parser.add_argument("--only", default=",".join(SECTIONS))
parser.add_argument("--corners", default="SS,TT,FF")
options = parser.parse_args()
sections = options.only.split(",")
corners = options.corners.split(",")
misses = []


def fail(section, message):
    misses.append(message)
    print(f"VIEW FAIL {section}: {message}", flush=True)


def finish():
    scope = ",".join(sections) + " at " + ",".join(corners)
    if misses:
        print(f"VIEW FAIL: {len(misses)} misses in {options.views} ({scope})")
        sys.exit(1)
    print(f"VIEW PASS: {options.views} ({scope})")
    sys.exit(0)


def read_text(path, section):
    try:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        fail(section, f"cannot read {path} ({error.strerror})")
        return None


for section in sections:
    if section not in SECTIONS:
        fail("options", f"unknown section {section}")
for corner in corners:
    if corner not in ("SS", "TT", "FF"):
        fail("options", f"unknown corner {corner}")
if "timing" in sections and "liberty" not in sections:
    fail("options", "timing needs the liberty section")
if "timing" in sections and options.sdc is None:
    try:
        files = dict(read_modes(options.config)).get("func")
    except ConfigError as error:
        files = None
        fail("options", f"no --sdc, and {error}")
    if files:
        options.sdc = " ".join(str(ROOT / name) for name in files)
    elif not misses:
        fail("options", f"no --sdc, and {options.config} has no mode func")
if misses:
    finish()

# ----------------------------------------------------------------------------
# Frozen outline and pins
# ----------------------------------------------------------------------------

UNITS = 1000
table = read_text(options.table, "table")
if table is None:
    finish()
frozen = re.search(r"^# outline: box ([\d.]+) x ([\d.]+) um, notch top-right "
                   r"([\d.]+) x ([\d.]+) um", table, re.M)
if not frozen:
    fail("table", f"no outline line in {options.table}")
    finish()
width, height, notch_width, notch_height = (round(float(v) * UNITS) for v in frozen.groups())
notch_x, notch_y = width - notch_width, height - notch_height
outline = [(0, 0), (0, height), (notch_x, height), (notch_x, notch_y), (width, notch_y), (width, 0)]
outline_region = kdb.Region(kdb.Polygon([kdb.Point(x, y) for x, y in outline]))
notch_box = kdb.Box(notch_x, notch_y, width, height)
notch_region = kdb.Region(notch_box)
frame_region = kdb.Region(kdb.Box(0, 0, width, height))

frozen_pins = {}
for number, line in enumerate(table.splitlines(), 1):
    if line.startswith("#") or line == "port,layer,x_um,y_um,edge":
        continue
    fields = line.split(",")
    if len(fields) != 5 or not re.fullmatch(r"-?\d+\.\d{3}", fields[2]) \
            or not re.fullmatch(r"-?\d+\.\d{3}", fields[3]):
        fail("table", f"{options.table} line {number} unparsed: {line!r}")
        continue
    frozen_pins[fields[0]] = (fields[1], fields[2], fields[3])
if not frozen_pins:
    fail("table", f"no pins in {options.table}")
if misses:
    finish()
input_group = sorted(p for p in frozen_pins if re.fullmatch(INPUT_GROUP, p))
output_group = sorted(p for p in frozen_pins if re.fullmatch(OUTPUT_GROUP, p))


def notch_area(region):
    return (region & notch_region).area()


# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------


def lef_tokens(text):
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
            yield token, number


class LefError(Exception):
    pass


def parse_lef(text):
    tokens = list(lef_tokens(text))
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise LefError("file ends inside a statement")
        position += 1
        return tokens[position - 1]

    def statement():
        words = []
        while True:
            token, number = take()
            if token == ";":
                return words
            words.append(token)

    def number_list(words, line):
        try:
            return [round(float(w) * UNITS) for w in words]
        except ValueError:
            raise LefError(f"line {line}: bad coordinates {' '.join(words)}")

    def geometry(owner):
        shapes, layer = [], None
        while True:
            token, line = take()
            if token == "END":
                return shapes
            if token == "LAYER":
                words = statement()
                layer = words[0]
            elif token == "RECT":
                values = number_list(statement(), line)
                if len(values) != 4 or layer is None:
                    raise LefError(f"line {line}: bad RECT in {owner}")
                x0, y0, x1, y1 = values
                shapes.append((layer, kdb.Polygon(kdb.Box(min(x0, x1), min(y0, y1),
                                                          max(x0, x1), max(y0, y1)))))
            elif token == "POLYGON":
                values = number_list(statement(), line)
                if len(values) < 6 or len(values) % 2 or layer is None:
                    raise LefError(f"line {line}: bad POLYGON in {owner}")
                points = [kdb.Point(values[i], values[i + 1]) for i in range(0, len(values), 2)]
                shapes.append((layer, kdb.Polygon(points)))
            else:
                raise LefError(f"line {line}: unparsed {token} in {owner}")

    macros = {}
    while position < len(tokens):
        token, line = take()
        if token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement()
        elif token == "UNITS":
            while True:
                word, line = take()
                if word == "END":
                    take()
                    break
                if word != "DATABASE":
                    raise LefError(f"line {line}: unparsed {word} in UNITS")
                words = statement()
                if words != ["MICRONS", str(UNITS)]:
                    raise LefError(f"line {line}: units {' '.join(words)}, not MICRONS {UNITS}")
        elif token == "END":
            word, line = take()
            if word != "LIBRARY":
                raise LefError(f"line {line}: END {word} outside a macro")
            return macros
        elif token == "MACRO":
            name, _ = take()
            macro = {"pins": {}, "obs": [], "fields": {}}
            macros[name] = macro
            while True:
                word, line = take()
                if word == "END":
                    closing, line = take()
                    if closing != name:
                        raise LefError(f"line {line}: END {closing} closes MACRO {name}")
                    break
                if word in ("CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "SITE"):
                    macro["fields"][word] = statement()
                elif word == "OBS":
                    macro["obs"] += geometry("OBS")
                elif word == "PIN":
                    pin_name, _ = take()
                    pin = {"shapes": []}
                    macro["pins"][pin_name] = pin
                    while True:
                        key, line = take()
                        if key == "END":
                            closing, line = take()
                            if closing != pin_name:
                                raise LefError(f"line {line}: END {closing} closes PIN {pin_name}")
                            break
                        if key in ("DIRECTION", "USE", "SHAPE"):
                            pin[key] = " ".join(statement())
                        elif key == "PORT":
                            pin["shapes"] += geometry(f"PIN {pin_name}")
                        else:
                            raise LefError(f"line {line}: unparsed {key} in PIN {pin_name}")
                else:
                    raise LefError(f"line {line}: unparsed {word} in MACRO {name}")
        else:
            raise LefError(f"line {line}: unparsed {token}")
    raise LefError("no END LIBRARY")


def same_outline(polygon):
    points = [(p.x, p.y) for p in polygon.each_point_hull()]
    return sorted(points) == sorted(outline) and (kdb.Region(polygon) ^ outline_region).is_empty()


def centre(polygon):
    box = polygon.bbox()
    return f"{(box.left + box.right) / 2 / UNITS:.3f}", f"{(box.bottom + box.top) / 2 / UNITS:.3f}"


def microns(words):
    try:
        return [round(float(word) * UNITS) for word in words]
    except ValueError:
        return None


def check_lef():
    before = len(misses)
    path = os.path.join(options.views, "kmc.lef")
    text = read_text(path, "lef")
    if text is None:
        return
    try:
        macros = parse_lef(text)
    except LefError as error:
        fail("lef", f"{path}: {error}")
        return
    if list(macros) != ["kmc"]:
        fail("lef", f"macros {list(macros)}, not exactly kmc")
        return
    macro = macros["kmc"]
    fields = macro["fields"]
    if fields.get("CLASS") != ["BLOCK"]:
        fail("lef", f"CLASS {fields.get('CLASS')}, not BLOCK")
    if microns(fields.get("ORIGIN", [])) != [0, 0]:
        fail("lef", f"ORIGIN {fields.get('ORIGIN')}, not 0 0")
    size = fields.get("SIZE", [])
    if len(size) != 3 or size[1] != "BY" or microns(size[::2]) != [width, height]:
        fail("lef", f"SIZE {' '.join(size)}, not {width / UNITS:.3f} BY {height / UNITS:.3f}")

    overlaps = [shape for layer, shape in macro["obs"] if layer == "OVERLAP"]
    if len(overlaps) != 1 or not same_outline(overlaps[0]):
        fail("lef", f"OVERLAP is {[str(s) for s in overlaps][:2]}, not the L polygon {outline}")

    # Pins
    signals = {n: p for n, p in macro["pins"].items() if p.get("USE") not in ("POWER", "GROUND")}
    missing = sorted(set(frozen_pins) - set(signals))
    extra = sorted(set(signals) - set(frozen_pins))
    if missing:
        fail("lef", f"{len(missing)} pins of {options.table} missing, e.g. {missing[:3]}")
    if extra:
        fail("lef", f"{len(extra)} pins not in {options.table}, e.g. {extra[:3]}")
    moved = []
    for name in sorted(set(frozen_pins) & set(signals)):
        layer, x, y = frozen_pins[name]
        shapes = signals[name]["shapes"]
        if len(shapes) != 1 or shapes[0][0] != layer or centre(shapes[0][1]) != (x, y):
            found = [(l, *centre(s)) for l, s in shapes]
            moved.append(f"{name} at {found}, frozen {layer} {x} {y}")
        if signals[name].get("DIRECTION") not in ("INPUT", "OUTPUT", "INOUT"):
            fail("lef", f"pin {name} has DIRECTION {signals[name].get('DIRECTION')}")
    if moved:
        fail("lef", f"{len(moved)} pins off their frozen layer or position, e.g. {moved[:2]}")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        if pin is None or pin.get("USE") != use or not pin["shapes"] or \
                {layer for layer, _ in pin["shapes"]} != {"M9"}:
            fail("lef", f"supply {name} is not USE {use} with M9 stripes")

    # Notch and obstructions
    layers = {}
    for layer, shape in macro["obs"] + [s for p in macro["pins"].values() for s in p["shapes"]]:
        if layer != "OVERLAP":
            layers.setdefault(layer, kdb.Region()).insert(shape)
    for layer, region in sorted(layers.items()):
        if notch_area(region):
            fail("lef", f"{layer} has {notch_area(region) / UNITS ** 2:.3f} um2 of shapes in the notch")
        if not (region - frame_region).is_empty():
            fail("lef", f"{layer} has shapes outside the bounding box")
    obstructions = {}
    for layer, shape in macro["obs"]:
        obstructions.setdefault(layer, kdb.Region()).insert(shape)
    for level in range(1, 10):
        layer = f"M{level}"
        pins = kdb.Region()
        for pin in macro["pins"].values():
            for pin_layer, shape in pin["shapes"]:
                if pin_layer == layer:
                    pins.insert(shape)
        covered = pins & obstructions.get(layer, kdb.Region())
        if not covered.is_empty():
            fail("lef", f"{layer} obstructions cover {covered.area() / UNITS ** 2:.4f} um2 of its pins")
        open_area = outline_region - obstructions.get(layer, kdb.Region()) - pins.sized(200)
        if not open_area.is_empty():
            fail("lef", f"{layer} leaves {open_area.area() / UNITS ** 2:.3f} um2 of the L "
                        f"unblocked away from its pins")

    # Readers
    try:
        layout = kdb.Layout()
        layout.read(path)
        if layout.cell("kmc") is None:
            fail("lef", f"KLayout reads no cell kmc from {path}")
    except RuntimeError as error:
        fail("lef", f"KLayout cannot read {path}: {error}")
    tech_lef = os.path.join(options.flow_home, "platforms/asap7/lef/asap7_tech_1x_201209.lef")
    script = (f"read_lef {tech_lef}\nread_lef {path}\n"
              "set master [[ord::get_db] findMaster kmc]\n"
              'puts "MASTER [llength [$master getMTerms]] [llength [$master getObstructions]]"\n')
    result = run_openroad(script, {}, "lef")
    if result is None:
        return
    obstruction_count = sum(1 for layer, _ in macro["obs"] if layer != "OVERLAP")
    found = re.findall(r"^MASTER (\d+) (\d+)$", result, re.M)
    if found != [(str(len(macro["pins"])), str(obstruction_count))]:
        fail("lef", f"OpenROAD reads {found} pins and obstructions, "
                    f"not {len(macro['pins'])} and {obstruction_count}")
    # The kit's tech LEF has no OVERLAP layer, so this one warning is expected.
    for line in result.splitlines():
        if re.search(r"\[(ERROR|WARNING)", line) and "undefined layer (OVERLAP)" not in line:
            fail("lef", f"OpenROAD: {line.strip()}")
    if len(misses) == before:
        print(f"lef: {len(signals)} signal pins on their frozen places, VDD and VSS on M9, "
              f"{obstruction_count} obstructions, none in the notch")


def run_openroad(script, environment, section):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(["openroad", "-threads", "4", "-exit", "-no_splash", "-no_init",
                                 handle.name], capture_output=True, text=True,
                                env={**os.environ, **environment}, timeout=TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(section, f"OpenROAD session did not finish: {error}")
        return None
    finally:
        os.unlink(handle.name)
    if result.returncode:
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        fail(section, f"OpenROAD session exited with {result.returncode}: {tail}")
        return None
    return result.stdout + result.stderr


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------


def boundary_layer():
    path = os.path.join(options.flow_home, "platforms/asap7/KLayout/asap7.lyt")
    text = read_text(path, "gds")
    if text is None:
        return None
    name = re.search(r"<cell-outline-layer>\s*(\S+)\s*</cell-outline-layer>", text)
    if not name:
        fail("gds", f"no cell-outline-layer in {path}")
        return None
    number = re.search(rf"'{re.escape(name.group(1))}\s*:\s*(\d+)/(\d+)'", text)
    if not number:
        fail("gds", f"{path} maps no layer to {name.group(1)}")
        return None
    return int(number.group(1)), int(number.group(2))


def check_gds():
    before = len(misses)
    boundary = boundary_layer()
    if boundary is None:
        return
    path = os.path.join(options.views, "kmc.gds")
    if not os.path.isfile(path):
        fail("gds", f"no {path}")
        return
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("gds", f"KLayout cannot read {path}: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["kmc"]:
        fail("gds", f"top cells {tops[:3]}, not exactly kmc")
        return
    top = layout.cell("kmc")
    scale = layout.dbu * UNITS
    to_layout = kdb.ICplxTrans(1 / scale)

    index = layout.find_layer(*boundary)
    frame = kdb.Region() if index is None else kdb.Region(top.shapes(index))
    frame = frame.transformed(kdb.ICplxTrans(scale)) if frame.count() else frame
    if frame.is_empty():
        fail("gds", f"no boundary shape on {boundary[0]}/{boundary[1]}")
    elif not (frame.merged() ^ outline_region).is_empty():
        box = frame.bbox()
        fail("gds", f"boundary on {boundary[0]}/{boundary[1]} is {frame.count()} shapes in "
                    f"({box.left / UNITS:.3f} {box.bottom / UNITS:.3f} {box.right / UNITS:.3f} "
                    f"{box.top / UNITS:.3f}), not the L")

    search = notch_box.transformed(to_layout)
    inside = kdb.Region(search)
    crowded = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = kdb.Region(top.begin_shapes_rec_touching(index, search))
        area = (shapes & inside).area() * layout.dbu ** 2
        labels = [t for t in kdb.Texts(top.begin_shapes_rec_touching(index, search)).each()
                  if search.left < t.x < search.right and search.bottom < t.y < search.top]
        if area or labels:
            crowded.append(f"{info.layer}/{info.datatype} ({area:.3f} um2, {len(labels)} labels)")
    if crowded:
        fail("gds", f"{len(crowded)} layers have shapes in the notch: {', '.join(crowded[:6])}")
    if len(misses) == before:
        print(f"gds: L boundary on {boundary[0]}/{boundary[1]}, notch empty on "
              f"{len(layout.layer_indexes())} layers")


# ----------------------------------------------------------------------------
# Liberty models
# ----------------------------------------------------------------------------


def liberty_groups(text, head):
    groups, start = [], text.find(head)
    while start >= 0:
        depth = 0
        for index in range(text.index("{", start), len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    groups.append(text[start:index + 1])
                    break
        else:
            return groups
        start = text.find(head, index)
    return groups


def liberty_header(text):
    values = {}
    for key in ("nom_voltage", "nom_temperature", "nom_process"):
        found = re.search(rf"^\s*{key}\s*:\s*([-\d.]+)\s*;", text, re.M)
        values[key] = float(found.group(1)) if found else None
    return values


def model_figures(text, corner):
    figures = {}
    for port in input_group + output_group:
        groups = liberty_groups(text, f'pin("{port}")')
        if len(groups) != 1:
            fail("liberty", f"kmc_{corner}.lib has {len(groups)} pins {port}")
            continue
        for timing in liberty_groups(groups[0], "timing()"):
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing)
            related = re.search(r'related_pin\s*:\s*"(\w+)"', timing)
            if not kind or not related or related.group(1) != "clk":
                continue
            tables = dict(re.findall(r"(\w+)\(\w+\)\s*\{(.*?)\}", timing, re.S))
            values = {}
            for name, body in tables.items():
                numbers = re.search(r'values\("([^"]*)"\)', body)
                index = re.search(r'index_1\("([^"]*)"\)', body)
                if numbers:
                    values[name] = (float(numbers.group(1).split(",")[0]),
                                    float(index.group(1).split(",")[0]) if index else None)
            if kind.group(1) in ("setup_rising", "hold_rising") and \
                    {"rise_constraint", "fall_constraint"} <= set(values):
                figures[(port, kind.group(1).split("_")[0])] = \
                    (max(values["rise_constraint"][0], values["fall_constraint"][0]), None)
            if kind.group(1) == "rising_edge" and {"cell_rise", "cell_fall"} <= set(values):
                figures[(port, "clock_to_output")] = \
                    (max(values["cell_rise"][0], values["cell_fall"][0]), values["cell_rise"][1])
        expected = ["setup", "hold"] if port in input_group else ["clock_to_output"]
        for kind in expected:
            figures.setdefault((port, kind), (None, None))
    for kind in ("setup", "hold", "clock_to_output"):
        if not [key for key, value in figures.items() if key[1] == kind and value[0] is not None]:
            fail("liberty", f"kmc_{corner}.lib has no {kind} arc from clk in the port groups")
    return figures


def check_liberty():
    library = os.path.join(options.flow_home, "platforms/asap7/lib/NLDM")
    models = {}
    for corner in corners:
        path = os.path.join(options.views, f"kmc_{corner}.lib")
        text = read_text(path, "liberty")
        if text is None:
            continue
        name = re.search(r"^\s*library\s*\(\s*(\w+)\s*\)", text, re.M)
        if not name or name.group(1) != f"kmc_{corner}":
            fail("liberty", f"{path} names library {name.group(1) if name else None}, not kmc_{corner}")
        references = sorted(glob.glob(f"{library}/asap7sc7p5t_SEQ_RVT_{corner}_nldm_*.lib*"))
        if not references:
            fail("liberty", f"no platform library for corner {corner} in {library}")
            continue
        reference = read_text(references[0], "liberty")
        if reference is None:
            continue
        own, kit = liberty_header(text), liberty_header(reference)
        for key in ("nom_voltage", "nom_temperature"):
            if own[key] is None or kit[key] is None or abs(own[key] - kit[key]) > 1e-6:
                fail("liberty", f"{path} has {key} {own[key]}, corner {corner} is {kit[key]}")
        ports = set(re.findall(r'^\s*pin\("([^"]+)"\)', text, re.M))
        missing = sorted(set(frozen_pins) - ports)
        if missing:
            fail("liberty", f"{path} lacks {len(missing)} pins, e.g. {missing[:3]}")
        extra = sorted(ports - set(frozen_pins) - {"VDD", "VSS"})
        if extra:
            fail("liberty", f"{path} has {len(extra)} pins not in {options.table}, e.g. {extra[:3]}")
        models[corner] = (model_figures(text, corner), own)
        print(f"liberty: kmc_{corner}.lib at {own['nom_voltage']} V {own['nom_temperature']} C")
    return models


# ----------------------------------------------------------------------------
# Block timing against the models
# ----------------------------------------------------------------------------

# Both sessions read the view session's SPEF and the mode's constraints
# without the ports' driving cell and the outputs' load, and this one sets
# the load of the model's first table entry on the outputs. The derates and the clock uncertainty are
# removed, because write_timing_model applies neither. The ports' own delay
# is zero to clk, so each figure follows from the worst slack of the port.
OWN_TIMING = r"""
set corner $::env(VIEW_CORNER)
set lib    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
      read_liberty $file
    }
  }
}
read_liberty $lib/fakeram_256x128.lib
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
foreach file $::env(VIEW_SDC) {
  set text [read [open $file]]
  regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
  regsub -all -line {^\s*set_load\s.*$} $text {} text
  eval $text
}
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

set period  [get_property [get_clocks clk] period]
set inputs  [get_ports $::env(VIEW_INPUTS)]
set outputs [get_ports $::env(VIEW_OUTPUTS)]
set_input_delay  0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs
set_load $::env(VIEW_LOAD) $outputs

proc own {port kind paths base} {
  if {[llength $paths] == 0} {
    puts "OWN [get_full_name $port] $kind none"
  } else {
    puts "OWN [get_full_name $port] $kind [expr {$base - [get_property $paths slack]}]"
  }
}
foreach port $inputs {
  own $port setup [find_timing_paths -from $port -path_delay max] $period
  own $port hold  [find_timing_paths -from $port -path_delay min] 0
}
foreach port $outputs {
  own $port clock_to_output [find_timing_paths -to $port -path_delay max] $period
}
"""


def check_timing(models):
    for corner in corners:
        if corner not in models:
            fail("timing", f"no model figures for {corner}")
            continue
        figures, _ = models[corner]
        loads = {load for (port, kind), (model, load) in figures.items()
                 if kind == "clock_to_output" and model is not None}
        if len(loads) != 1:
            fail("timing", f"kmc_{corner}.lib output tables start at loads {sorted(loads)}")
            continue
        spef = os.path.join(options.views, f"kmc_{corner}.spef")
        if not os.path.isfile(spef):
            fail("timing", f"no {spef}")
            continue
        environment = {"VIEW_CORNER": corner, "FLOW_HOME": options.flow_home,
                       "VIEW_ODB": options.odb, "VIEW_SPEF": spef, "VIEW_SDC": options.sdc,
                       "VIEW_INPUTS": " ".join(input_group),
                       "VIEW_OUTPUTS": " ".join(output_group), "VIEW_LOAD": str(loads.pop())}
        result = run_openroad(OWN_TIMING, environment, "timing")
        if result is None:
            continue
        own = {}
        for port, kind, value in re.findall(r"^OWN (\S+) (\w+) (none|[-\d.eE+]+)$", result, re.M):
            own[(port, kind)] = None if value == "none" else float(value)
        worst, unused = {}, 0
        for key, (model, _) in sorted(figures.items()):
            if key not in own:
                fail("timing", f"{corner}: the session gives no {key[1]} for {key[0]}")
                continue
            if model is None or own[key] is None:
                if model is not None or own[key] is not None:
                    fail("timing", f"{corner}: {key[1]} of {key[0]} is {model} in kmc_{corner}.lib, "
                                   f"{own[key]} in the block")
                unused += 1
                continue
            error = abs(model - own[key])
            if error > worst.get(key[1], (-1,))[0]:
                worst[key[1]] = (error, key[0], model, own[key])
            if error > TOLERANCE_PS:
                fail("timing", f"{corner}: {key[1]} of {key[0]} is {model:.1f} ps in kmc_{corner}.lib, "
                               f"{own[key]:.1f} ps in the block")
        for kind, (error, port, model, block) in sorted(worst.items()):
            print(f"timing {corner}: {kind} worst difference {error:.2f} ps at {port} "
                  f"(model {model:.1f}, block {block:.1f})")
        print(f"timing {corner}: {unused} port arcs absent in both, as the ports are unused")


# ----------------------------------------------------------------------------
# Netlist and constraints against what sign-off read
# ----------------------------------------------------------------------------


def digest(path, section):
    try:
        with open(path, "rb") as handle:
            return hashlib.sha256(handle.read()).hexdigest()
    except OSError as error:
        fail(section, f"cannot read {path} ({error.strerror})")
        return None


def check_netlist():
    view = os.path.join(options.views, "kmc.v")
    read = os.path.join(options.signoff_dir, "layout", "final.v")
    ours, theirs = digest(view, "netlist"), digest(read, "netlist")
    if ours is None or theirs is None:
        return
    if ours != theirs:
        fail("netlist", f"{view} differs from the netlist sign-off read ({read})")
        return
    print(f"netlist: kmc.v is the netlist sign-off read (sha256 {ours[:16]})")


NUMBER = r"-?\d+(\.\d+)?(e-?\d+)?"


def sdc_entries(text):
    """Commands keyed by their words without numbers and reference pins."""
    entries = collections.defaultdict(list)
    for line in text.replace("\\\n", " ").splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        line = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", "-reference_pin", line)
        words = line.split()
        key = " ".join(word for word in words if not re.fullmatch(NUMBER, word))
        entries[key].append([float(word) for word in words if re.fullmatch(NUMBER, word)])
    return entries


def clock_period(entries):
    for key, values in entries.items():
        if key.startswith("create_clock -name clk -period ") and len(values) == 1:
            return values[0][0]
    return None


def check_sdc():
    try:
        modes = read_modes(options.config)
    except ConfigError as error:
        fail("sdc", f"cannot read the modes of {options.config}: {error}")
        return
    if not modes:
        fail("sdc", f"{options.config} names no mode")
    for name, files in modes:
        path = os.path.join(options.views, f"kmc_{name}.sdc")
        text = read_text(path, "sdc")
        if text is None:
            continue
        sources = re.findall(r"^# source (\S+) sha256 ([0-9a-f]{64})$", text, re.M)
        if [source for source, _ in sources] != files:
            fail("sdc", f"kmc_{name}.sdc was written from {[s for s, _ in sources]}, "
                        f"sign-off reads {files}")
        for source, written in sources:
            current = digest(os.path.join(ROOT, source), "sdc")
            if current is not None and current != written:
                fail("sdc", f"kmc_{name}.sdc: {source} has changed since the view was written")
        effective = os.path.join(options.signoff_dir, "timing", name, "TT", "effective.sdc")
        reference = read_text(effective, "sdc")
        if reference is None:
            continue
        ours, theirs = sdc_entries(text), sdc_entries(reference)
        if not ours:
            fail("sdc", f"kmc_{name}.sdc holds no constraint")
            continue
        extra = sum((collections.Counter({k: len(v) for k, v in ours.items()}) -
                     collections.Counter({k: len(v) for k, v in theirs.items()})).values())
        missing = sum((collections.Counter({k: len(v) for k, v in theirs.items()}) -
                       collections.Counter({k: len(v) for k, v in ours.items()})).values())
        if extra or missing:
            first = sorted(set(ours) ^ set(theirs))[:2] or \
                [k for k in ours if len(ours[k]) != len(theirs.get(k, []))][:2]
            fail("sdc", f"kmc_{name}.sdc has {extra} commands that sign-off's {name} mode lacks "
                        f"and lacks {missing} of its, e.g. {first}")
            continue
        # Times may be written in ps here and in ns by sign-off.
        period, reference_period = clock_period(ours), clock_period(theirs)
        if not period or not reference_period:
            fail("sdc", f"no clk period in kmc_{name}.sdc or in {effective}")
            continue
        scale = period / reference_period
        differing = []
        for key in ours:
            for values, reference_values in zip(sorted(ours[key]), sorted(theirs[key])):
                for value, expected in zip(values, reference_values):
                    if not (abs(value - expected) <= 1e-6 * max(1.0, abs(expected)) or
                            abs(value - expected * scale) <= 1e-6 * max(1.0, abs(expected * scale))):
                        differing.append(f"{key.split()[0]} {value} against {expected}")
        if differing:
            fail("sdc", f"kmc_{name}.sdc differs in {len(differing)} values from sign-off's "
                        f"{name} mode at TT, e.g. {differing[:2]}")
            continue
        print(f"sdc: kmc_{name}.sdc from {files}, {sum(len(v) for v in ours.values())} "
              f"commands as sign-off's {name} mode at TT")


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

try:
    if "lef" in sections:
        check_lef()
    if "gds" in sections:
        check_gds()
    if "liberty" in sections:
        models = check_liberty()
        if "timing" in sections:
            check_timing(models)
    if "netlist" in sections:
        check_netlist()
    if "sdc" in sections:
        check_sdc()
except Exception as error:
    fail("run", f"check stopped on {type(error).__name__}: {error}")
finish()
