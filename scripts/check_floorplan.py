# ============================================================================
# check_floorplan.py : floorplan, pin and scan checks on a layout
# ============================================================================
#
# Run in OpenROAD's Python:
#   openroad -exit -no_splash -no_init -python scripts/check_floorplan.py -- \
#     --odb PLACED.odb --floorplan FLOORPLAN.odb --config flow/config.mk
# --inject NAME spoils the loaded layout in memory first, and the check must
# then fail.

import argparse
import re
import sys

import odb

UTILIZATION = 54.0
UTILIZATION_BAND = 3.0
PLACED_UTILIZATION_MAX = 70.0
TOP_MARGIN = 2.0
STRIP_HEIGHT = 15.0
CORNER_BANK = 4
CHANNEL_RANGE = (8.0, 12.0)
CLOCK_CORNER_DISTANCE = 10.0
COND_HALF_SPAN = 10.0
SIGNAL_LAYERS = ("M2", "M7")
GRID_LAYERS = {"M8", "M9"}
CHAINS = 9
CORE_INSET = 0.54
RESET_LEAVES = ("command", "fetch", "store", "issue", "conditions", "broadcast0", "broadcast1",
                "counters", "ring", "status") + tuple(f"scalar[{group}]" for group in range(8))
INJECTIONS = ("die", "notch", "order", "orient", "chain", "layers", "reset")


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
        return condition


def load(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    return db, db.getChip().getBlock()


def read_config(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


class Outline:
    def __init__(self, block):
        self.dbu = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        self.width = die.xMax() / self.dbu
        self.height = die.yMax() / self.dbu
        self.notch_x = self.width / 2
        self.notch_y = self.height / 2

    def um(self, value):
        return value / self.dbu

    def in_notch(self, box, tolerance=0.0):
        return (self.um(box.xMax()) > self.notch_x + tolerance
                and self.um(box.yMax()) > self.notch_y + tolerance)

    def l_area(self):
        return 0.75 * self.width * self.height


def is_macro(inst):
    return inst.getMaster().getName() == "fakeram_256x128"


def is_physical_only(inst):
    return re.match(r"(TAPCELL|FILLER|DECAP)", inst.getMaster().getName()) is not None


def area(inst, dbu):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


def utilization(block, outline):
    cells = sum(area(i, outline.dbu) for i in block.getInsts() if not is_physical_only(i))
    return 100.0 * cells / outline.l_area()


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def polygon_points(polygon, dbu):
    points = [(round(p.getX() / dbu, 3), round(p.getY() / dbu, 3)) for p in polygon.getPoints()]
    points = [p for i, p in enumerate(points) if p != points[i - 1]]
    corners = []
    for i, (x, y) in enumerate(points):
        (xp, yp), (xn, yn) = points[i - 1], points[(i + 1) % len(points)]
        if (x - xp) * (yn - y) != (y - yp) * (xn - x):
            corners.append((x, y))
    return sorted(corners)


def l_points(outline, inset):
    x0, y0 = inset, inset
    x1, y1 = outline.width - inset, outline.height - inset
    xn, yn = outline.notch_x - inset, outline.notch_y - inset
    return sorted((round(x, 3), round(y, 3)) for x, y in
                  ((x0, y0), (x1, y0), (x1, yn), (xn, yn), (xn, y1), (x0, y1)))


def check_die(check, block, outline):
    die = polygon_points(block.getDieAreaPolygon(), outline.dbu)
    check.expect(die == l_points(outline, 0.0), f"die: not the L polygon, corners {die[:8]}")
    core = polygon_points(block.getCoreAreaPolygon(), outline.dbu)
    check.expect(core == l_points(outline, CORE_INSET), f"core: not the L inset by {CORE_INSET} um, corners {core[:8]}")


def reset_registers(block):
    found = {}
    for inst in block.getInsts():
        match = re.fullmatch(r"reset_(\w+(?:\[\d+\])?)\$.*", inst.getName().replace("\\", ""))
        if match and inst.getMaster().isSequential():
            found.setdefault(match.group(1), []).append(inst)
    return found


def check_reset_tree(check, block):
    found = reset_registers(block)
    check.expect(len(found.get("first", [])) == 1, "reset: no single reset_first register")
    missing = [leaf for leaf in RESET_LEAVES if len(found.get(leaf, [])) != 1]
    check.expect(not missing, f"reset: leaves missing or merged: {missing}")
    if len(found.get("first", [])) == 1:
        net = found["first"][0].findITerm("QN").getNet() or found["first"][0].findITerm("Q").getNet()
        check.expect(net is not None, "reset: reset_first drives nothing")


def check_notch(check, block, outline):
    tol = 0.001
    insts = [i.getName() for i in block.getInsts() if outline.in_notch(i.getBBox(), tol)]
    check.expect(not insts, f"notch: {len(insts)} instances inside, e.g. {insts[:3]}")
    rows = [r.getName() for r in block.getRows() if outline.in_notch(r.getBBox(), tol)]
    check.expect(not rows, f"notch: {len(rows)} rows inside")
    shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            shapes += sum(1 for box in swire.getWires() if outline.in_notch(box, tol))
        wire = net.getWire()
        if wire is not None:
            bbox = wire.getBBox()
            if bbox is not None and outline.in_notch(bbox, tol):
                shapes += 1
    check.expect(shapes == 0, f"notch: {shapes} supply or signal shapes inside")


def check_macros(check, block, outline):
    macros = []
    for inst in block.getInsts():
        if is_macro(inst):
            numbers = [int(n) for n in re.findall(r"\d+", inst.getName())]
            macros.append((numbers[0], numbers[1], inst))
    check.expect(len(macros) == 16, f"macros: {len(macros)} found, 16 expected")
    grid = 1
    for bank, half, inst in macros:
        box = inst.getBBox()
        x0, y0, x1, y1 = (outline.um(v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        name = f"bank {bank} half {half}"
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                     f"macros: {name} is {inst.getPlacementStatus()}, not fixed")
        check.expect(box.xMin() % grid == 0 and box.yMin() % grid == 0,
                     f"macros: {name} off the manufacturing grid")
        orient = "MY" if half == 0 else "R0"
        check.expect(inst.getOrient() == orient,
                     f"macros: {name} is {inst.getOrient()}, {orient} expected")
        if bank < 4:
            inside = x0 >= 0 and x1 <= outline.notch_x and y0 >= outline.notch_y and y1 <= outline.height
            check.expect(inside, f"macros: {name} outside the left arm")
            check.expect(abs(outline.height - y1 - TOP_MARGIN) <= 0.1,
                         f"macros: {name} top is {outline.height - y1:.3f} um below the edge")
        else:
            left = x1 <= outline.notch_x if bank == CORNER_BANK else x0 >= outline.notch_x
            inside = left and x0 >= 0 and x1 <= outline.width and y0 >= 0 and y1 <= outline.notch_y
            place = "the corner square" if bank == CORNER_BANK else "the bottom-right arm"
            check.expect(inside, f"macros: {name} outside {place}")
            check.expect(y0 >= STRIP_HEIGHT, f"macros: {name} leaves a strip of {y0:.2f} um")
    banks = {}
    for bank, half, inst in macros:
        banks.setdefault(bank, {})[half] = inst.getBBox()
    for bank, halves in sorted(banks.items()):
        if 0 in halves and 1 in halves:
            channel = outline.um(halves[1].xMin() - halves[0].xMax())
            check.expect(CHANNEL_RANGE[0] <= channel <= CHANNEL_RANGE[1],
                         f"macros: bank {bank} channel is {channel:.2f} um")


def pin_centre(block, outline, name):
    bterm = block.findBTerm(name)
    if bterm is None or not bterm.getBPins():
        return None
    box = bterm.getBBox()
    return (outline.um(box.xMin() + box.xMax()) / 2, outline.um(box.yMin() + box.yMax()) / 2,
            outline.um(box.xMin()), outline.um(box.yMin()),
            outline.um(box.xMax()), outline.um(box.yMax()))


def bits(port, width):
    return [f"{port}[{bit}]" for bit in range(width)]


def check_pins(check, block, outline):
    tol = 0.001
    edges = {
        "bottom": lambda p: abs(p[3]) < tol,
        "top": lambda p: abs(p[5] - outline.height) < tol and p[4] <= outline.notch_x + tol,
        "notch vertical": lambda p: abs(p[4] - outline.notch_x) < tol and p[3] >= outline.notch_y - tol,
        "notch horizontal": lambda p: abs(p[5] - outline.notch_y) < tol and p[2] >= outline.notch_x - tol,
    }
    groups = []
    for copy in (0, 1):
        groups.append((f"bcast{copy}", bits(f"bcast{copy}_slot", 240)
                       + bits(f"bcast{copy}_imm", 32) + [f"bcast{copy}_valid"], "bottom"))
    groups.append(("cond", ["cond_valid"] + bits("cond_bits", 16), "bottom"))
    top = (["rst", "cmd_in_valid", "cmd_in_ready", "cmd_out_valid", "cmd_out_ready",
            "ring_clk", "ring_rst", "ring_in_valid", "ring_out_valid", "scan_en"]
           + bits("cmd_in_data", 64) + bits("cmd_out_data", 32) + bits("ring_in_data", 8)
           + bits("ring_out_data", 8) + bits("scan_in", 9) + bits("scan_out", 9))
    groups.append(("top", top, "top"))
    groups.append(("stream", bits("stream_ready", 8) + bits("stream_space", 8), None))
    groups.append(("clk", ["clk"], "notch vertical"))

    placed = {}
    for label, names, edge in groups:
        for name in names:
            centre = pin_centre(block, outline, name)
            if not check.expect(centre is not None, f"pins: {name} missing or unplaced"):
                continue
            placed[name] = centre
            if edge:
                check.expect(edges[edge](centre), f"pins: {name} not on the {edge} edge")
            else:
                on_notch = edges["notch vertical"](centre) or edges["notch horizontal"](centre)
                check.expect(on_notch, f"pins: {name} not on a notch edge")

    for copy, side in ((0, "left"), (1, "right")):
        names = groups[copy][1]
        xs = [placed[n][0] for n in names if n in placed]
        check.expect(all(a < b for a, b in zip(xs, xs[1:])),
                     f"pins: bcast{copy} bits not in ascending order left to right")
        if side == "left":
            check.expect(all(x < outline.notch_x for x in xs), "pins: bcast0 not on the left half")
        else:
            check.expect(all(x > outline.notch_x for x in xs), "pins: bcast1 not on the right half")
    for name in groups[2][1]:
        if name in placed:
            check.expect(abs(placed[name][0] - outline.notch_x) <= COND_HALF_SPAN,
                         f"pins: {name} not in the middle of the bottom edge")
    if "clk" in placed:
        distance = placed["clk"][1] - outline.notch_y
        check.expect(0 <= distance <= CLOCK_CORNER_DISTANCE,
                     f"pins: clk is {distance:.2f} um from the inside corner")
    unknown = [b.getName() for b in block.getBTerms()
               if b.getSigType() not in ("POWER", "GROUND") and b.getName() not in placed]
    check.expect(not unknown, f"pins: ports outside the plan: {unknown[:5]}")


def check_layers(check, block, config):
    low, high = SIGNAL_LAYERS
    check.expect(config.get("MIN_ROUTING_LAYER") == low,
                 f"layers: MIN_ROUTING_LAYER is {config.get('MIN_ROUTING_LAYER')}, {low} expected")
    check.expect(config.get("MAX_ROUTING_LAYER") == high,
                 f"layers: MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, {high} expected")
    supply_layers = set()
    pin_layers = set()
    outside = 0
    die = block.getDieArea()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    supply_layers.add(box.getTechLayer().getName())
                if (box.xMin() < die.xMin() or box.yMin() < die.yMin()
                        or box.xMax() > die.xMax() or box.yMax() > die.yMax()):
                    outside += 1
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                pin_layers.update(box.getTechLayer().getName() for box in bpin.getBoxes())
    check.expect(outside == 0, f"layers: {outside} supply shapes outside the die")
    check.expect(GRID_LAYERS <= supply_layers, f"layers: grid has {sorted(supply_layers)}, no M8/M9 mesh")
    check.expect(pin_layers == {"M9"}, f"layers: supply pins on {sorted(pin_layers)}, M9 expected")
    signal_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                signal_layers.update(box.getTechLayer().getName() for box in bpin.getBoxes())
    allowed = {f"M{n}" for n in range(int(low[1:]), int(high[1:]) + 1)}
    check.expect(signal_layers <= allowed, f"layers: signal pins on {sorted(signal_layers - allowed)}")


def clock_port(net):
    for _ in range(32):
        if net is None:
            return ""
        bterms = net.getBTerms()
        if bterms:
            return bterms[0].getName()
        following = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                inst = iterm.getInst()
                for pin in ("CLK", "A"):
                    term = inst.findITerm(pin)
                    if term is not None:
                        following = term.getNet()
                        break
        net = following
    return ""


def buffered_loads(net):
    """Scan flops whose SI the net reaches, and ports, through buffers."""
    flops, ports, pending, visited = [], set(), [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in visited:
            continue
        visited.add(current.getName())
        ports.update(b.getName() for b in current.getBTerms())
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and term.getMTerm().getName() == "SI":
                flops.append(inst)
            elif master.startswith("BUF"):
                pending.append(inst.findITerm("Y").getNet())
    return flops, ports


def check_scan(check, block, allow_unstitched):
    flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")]
    plain = [i.getName() for i in block.getInsts()
             if re.match(r"DFF", i.getMaster().getName())]
    check.expect(flops, "scan: no scan flops")
    check.expect(not plain, f"scan: {len(plain)} flops without scan, e.g. {plain[:3]}")
    looped = sum(1 for f in flops if f.findITerm("SI").getNet() == f.findITerm("QN").getNet())
    if looped == len(flops) and allow_unstitched:
        print("scan: chains not stitched, chain checks skipped")
        return
    seen = set()
    for index in range(CHAINS):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        scan_out = block.findBTerm(f"scan_out[{index}]")
        if not check.expect(scan_in is not None and scan_out is not None,
                            f"scan: ports of chain {index} missing"):
            continue
        net = scan_in.getNet()
        chain = []
        reaches = False
        while True:
            following, ports = buffered_loads(net)
            reaches = scan_out.getName() in ports
            if len(following) != 1:
                break
            inst = following[0]
            if inst.getName() in seen:
                check.expect(False, f"scan: chain {index} meets {inst.getName()} twice")
                break
            seen.add(inst.getName())
            chain.append(inst)
            net = inst.findITerm("QN").getNet()
        check.expect(reaches, f"scan: chain {index} does not reach scan_out[{index}]")
        check.expect(chain, f"scan: chain {index} is empty")
        if chain:
            check.expect("stage1" not in chain[-1].getName(),
                         f"scan: chain {index} ends on synchronizer stage {chain[-1].getName()}")
            expected = "ring_clk" if index == CHAINS - 1 else "clk"
            clocks = {clock_port(f.findITerm("CLK").getNet()) for f in chain}
            check.expect(clocks == {expected}, f"scan: chain {index} holds flops of {sorted(clocks)}")
    check.expect(len(seen) == len(flops), f"scan: {len(flops) - len(seen)} scan flops on no chain")


# ----------------------------------------------------------------------------
# Deliberate faults
# ----------------------------------------------------------------------------

def inject(name, block, outline):
    dbu = outline.dbu
    if name == "die":
        block.setDieArea(odb.Rect(0, 0, int(outline.width * dbu), int(outline.height * dbu)))
    elif name == "notch":
        inst = next(i for i in block.getInsts() if not is_macro(i) and not is_physical_only(i))
        inst.setLocation(int((outline.notch_x + 20) * dbu), int((outline.notch_y + 20) * dbu))
    elif name == "order":
        first = block.findBTerm("bcast0_slot[0]").getBPins()[0]
        second = block.findBTerm("bcast0_slot[1]").getBPins()[0]
        box_first, box_second = first.getBBox(), second.getBBox()
        shift = box_second.xMin() - box_first.xMin()
        for bpin, delta in ((first, shift), (second, -shift)):
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                odb.dbBox_destroy(box)
                odb.dbBox_create(bpin, layer, box.xMin() + delta, box.yMin(), box.xMax() + delta, box.yMax())
    elif name == "orient":
        inst = next(i for i in block.getInsts() if is_macro(i))
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R0" if inst.getOrient() == "MY" else "MY")
        inst.setPlacementStatus(status)
    elif name == "chain":
        flop = next(i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH"))
        term = flop.findITerm("SI")
        term.disconnect()
        term.connect(flop.findITerm("QN").getNet())
    elif name == "layers":
        return {"MAX_ROUTING_LAYER": "M9"}
    elif name == "reset":
        reset_registers(block)["scalar[3]"][0].rename("reset_merged")
    return {}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="placed (or later) database")
    parser.add_argument("--floorplan", help="floorplan database for the utilization band")
    parser.add_argument("--config", required=True)
    parser.add_argument("--allow-unstitched", action="store_true")
    parser.add_argument("--inject", choices=INJECTIONS)
    args = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

    check = Check()
    config = read_config(args.config)
    db, block = load(args.odb)
    outline = Outline(block)
    if args.inject:
        config.update(inject(args.inject, block, outline))

    if args.floorplan:
        _, floorplan = load(args.floorplan)
        value = utilization(floorplan, Outline(floorplan))
        check.expect(abs(value - UTILIZATION) <= UTILIZATION_BAND,
                     f"utilization: {value:.1f}% at floorplan, {UTILIZATION}% +- {UTILIZATION_BAND} expected")
        print(f"utilization at floorplan: {value:.1f}% of the L")
    value = utilization(block, outline)
    check.expect(value <= PLACED_UTILIZATION_MAX,
                 f"utilization: {value:.1f}% placed, at most {PLACED_UTILIZATION_MAX}%")
    print(f"utilization: {value:.1f}% of the L ({outline.width:.3f} x {outline.height:.3f} um box)")

    check_die(check, block, outline)
    check_reset_tree(check, block)
    check_notch(check, block, outline)
    check_macros(check, block, outline)
    check_pins(check, block, outline)
    check_layers(check, block, config)
    check_scan(check, block, args.allow_unstitched)

    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"{check.passes} passed, {len(check.failures)} failed")
    sys.exit(1 if check.failures else 0)


main()
