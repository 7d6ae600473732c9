# ============================================================================
# spare_check.py : spare cells held to their listing and reach
# ============================================================================

import argparse
import csv
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--write", help="write the listing of the database's spares")
parser.add_argument("--listing", help="listing that the spares must still match")
parser.add_argument("--reach", action="append", default=[],
                    help="CLOCK=UM, largest distance of a register of that clock to a cluster with its flops")
parser.add_argument("--area-pct", type=float, help="largest spare share of cell area, percent")
parser.add_argument("--chains", help="chain report of the scan stitch")
parser.add_argument("--inject", help="deliberate fault applied before the checks")
args = parser.parse_args([a for a in sys.argv[1:] if a != "--"])
reach = {}
for entry in args.reach:
    clock, _, limit = entry.partition("=")
    reach[clock] = float(limit)

tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL)")
failures = []


def fail(part, text):
    failures.append("%s: %s" % (part, text))


def spares():
    found = {}
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if match:
            found[inst.getName()] = (int(match.group(1)), match.group(2), inst)
    return found


def driver_of(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def input_net(inst, names):
    for name in names:
        iterm = inst.findITerm(name)
        if iterm is not None:
            return iterm.getNet()
    return None


# A clock pin's port, back through buffers, inverters and clock gates
def clock_port(net):
    for _ in range(64):
        if net is None:
            return ""
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return ""
        net = input_net(driver, ("CLK", "A"))
    return ""


# The chain ahead of a scan flop: its predecessor and the chain's port
def chain_of(inst):
    net = inst.findITerm("SI").getNet()
    previous = ""
    for _ in range(100000):
        if net is None:
            return previous, ""
        for bterm in net.getBTerms():
            return previous or bterm.getName(), bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return previous, ""
        if driver.findITerm("SI") is not None:
            if not previous:
                previous = driver.getName()
            net = driver.findITerm("SI").getNet()
        else:
            net = input_net(driver, ("A",))
    return previous, ""


# The root of a signal, back through the buffers that repairs add
def source_of(net):
    for _ in range(64):
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0]
        driver = driver_of(net)
        if driver is None:
            return "undriven"
        if not driver.getMaster().getName().startswith("BUF") or SPARE.match(driver.getName()):
            return driver.getName()
        net = input_net(driver, ("A",))
        if net is None:
            return "undriven"
    return "undriven"


def describe(inst):
    """Master, place and every input's source, as the listing holds them."""
    box = inst.getBBox()
    inputs = []
    for iterm in sorted(inst.getITerms(), key=lambda term: term.getMTerm().getName()):
        pin = iterm.getMTerm().getName()
        if not iterm.isInputSignal() or pin in ("CLK", "SI"):
            continue
        net = iterm.getNet()
        source = "open" if net is None else source_of(net)
        inputs.append("%s=%s" % (pin, source))
    row = {
        "name": inst.getName(),
        "master": inst.getMaster().getName(),
        "x": "%.3f" % (box.xMin() / dbu),
        "y": "%.3f" % (box.yMin() / dbu),
        "orient": inst.getOrient(),
        "status": inst.getPlacementStatus(),
        "inputs": " ".join(inputs),
        "clock": "",
        "chain": "",
    }
    if inst.findITerm("SI") is not None:
        row["clock"] = clock_port(inst.findITerm("CLK").getNet())
        row["chain"] = "%s <- %s" % chain_of(inst)[::-1]
    return row


FIELDS = ["name", "master", "x", "y", "orient", "status", "inputs", "clock", "chain"]

def center(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def registers():
    """Every register but the spares, with its clock and center."""
    found = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or SPARE.match(inst.getName()) or not REGISTER.match(master.getName()):
            continue
        found.append((inst, clock_port(input_net(inst, ("CLK",))), center(inst.getBBox())))
    return found


def cluster_table(entries):
    """Center and flop clocks of each cluster."""
    clusters = {}
    for cluster, kind, inst in entries:
        entry = clusters.setdefault(cluster, {"boxes": [], "clocks": set()})
        entry["boxes"].append(inst.getBBox())
        if kind.startswith("flop"):
            entry["clocks"].add(clock_port(inst.findITerm("CLK").getNet()))
    for entry in clusters.values():
        x0 = min(box.xMin() for box in entry["boxes"])
        x1 = max(box.xMax() for box in entry["boxes"])
        y0 = min(box.yMin() for box in entry["boxes"])
        y1 = max(box.yMax() for box in entry["boxes"])
        entry["center"] = ((x0 + x1) / 2, (y0 + y1) / 2)
    return clusters


def sole_cover(entries):
    clusters = cluster_table(entries)
    for inst, clock, (x, y) in registers():
        limit = reach.get(clock, 0) * dbu
        near = [cluster for cluster, entry in sorted(clusters.items())
                if clock in entry["clocks"]
                and abs(x - entry["center"][0]) + abs(y - entry["center"][1]) <= limit]
        if len(near) == 1:
            return near[0]
    sys.exit("no cluster is the only one within reach of a register")


# ----------------------------------------------------------------------------
# Deliberate faults
# ----------------------------------------------------------------------------

# The flow sets dont_touch on spare gates and tie nets, which odb enforces
def unlock(insts):
    for inst in insts:
        inst.setDoNotTouch(False)
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getNet().isDoNotTouch():
                iterm.getNet().setDoNotTouch(False)


found = spares()
if args.inject:
    unlock(entry[2] for entry in found.values())
    ordered = sorted(found.values(), key=lambda entry: (entry[0], entry[1]))
    gates = [entry[2] for entry in ordered if entry[1].startswith("nand2")]
    if args.inject == "resized":
        gates[0].swapMaster(tech.getDB().findMaster("NAND2x2_ASAP7_75t_L"))
    elif args.inject == "removed":
        odb.dbInst_destroy(gates[0])
    elif args.inject == "rewired":
        term = gates[0].findITerm("A")
        term.disconnect()
        term.connect(block.findBTerm("scan_en").getNet())
    elif args.inject == "moved":
        box = gates[0].getBBox()
        gates[0].setPlacementStatus("PLACED")
        gates[0].setLocation(box.xMin() + 2 * 54, box.yMin())
        gates[0].setPlacementStatus("FIRM")
    elif args.inject == "cluster_removed":
        # a cluster that is the only one within reach of some register
        doomed = sole_cover(ordered)
        print("removing cluster spare_%d" % doomed)
        for cluster, kind, inst in ordered:
            if cluster == doomed:
                odb.dbInst_destroy(inst)
    elif args.inject == "ring_clk_flops":
        # The clk flops of the ring clusters go first. Where other clusters
        # still reach every clk register of the ring unit, the nearest of
        # them loses its clk flops too, until one such register is left
        # out, so that the database breaks the rule on any placement.
        clusters = cluster_table(ordered)
        ring_registers = [(x, y) for inst, clock, (x, y) in registers()
                          if clock == "clk" and inst.getName().startswith("u_ring/")]
        limit = reach.get("clk", 0) * dbu

        def clk_flops(chosen):
            return [(cluster, inst) for cluster, kind, inst in ordered
                    if cluster in chosen and kind.startswith("flop")
                    and clock_port(inst.findITerm("CLK").getNet()) == "clk"]

        def uncovered(chosen):
            left = [entry for cluster, entry in clusters.items()
                    if "clk" in entry["clocks"] and cluster not in chosen]
            return any(all(abs(x - e["center"][0]) + abs(y - e["center"][1]) > limit for e in left)
                       for x, y in ring_registers)

        chosen = {cluster for cluster, entry in clusters.items() if "ring_clk" in entry["clocks"]}
        while not uncovered(chosen):
            x = sum(point[0] for point in ring_registers) / len(ring_registers)
            y = sum(point[1] for point in ring_registers) / len(ring_registers)
            rest = sorted((abs(x - entry["center"][0]) + abs(y - entry["center"][1]), cluster)
                          for cluster, entry in clusters.items()
                          if "clk" in entry["clocks"] and cluster not in chosen)
            chosen.add(rest[0][1])
        print("removing the clk flops of clusters %s" % " ".join("spare_%d" % c for c in sorted(chosen)))
        for cluster, inst in clk_flops(chosen):
            odb.dbInst_destroy(inst)
    else:
        sys.exit("unknown fault %s" % args.inject)
    print("injected fault %s" % args.inject)
    found = spares()

if not found:
    fail("listing", "the database holds no spare cells")

# ----------------------------------------------------------------------------
# Listing
# ----------------------------------------------------------------------------

rows = {name: describe(entry[2]) for name, entry in found.items()}
if args.write:
    with open(args.write, "w", newline="") as handle:
        handle.write("# Spare cells of %s, written by scripts/spare_check.py\n" % args.odb)
        writer = csv.DictWriter(handle, FIELDS)
        writer.writeheader()
        for name in sorted(rows, key=lambda n: (found[n][0], n)):
            writer.writerow(rows[name])
    print("wrote %d spares to %s" % (len(rows), args.write))

if args.listing:
    with open(args.listing) as handle:
        listed = {row["name"]: row for row in csv.DictReader(line for line in handle if not line.startswith("#"))}
    for name in sorted(listed):
        if name not in rows:
            fail("listing", "%s was removed" % name)
            continue
        for field in FIELDS[1:]:
            if rows[name][field] != listed[name][field]:
                fail("listing", "%s %s is %s, listed %s" % (name, field, rows[name][field], listed[name][field]))
    for name in sorted(set(rows) - set(listed)):
        fail("listing", "%s is not listed" % name)
    print("listing: %d spares compared" % len(listed))

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

if args.chains:
    flops = [row for row in rows.values() if row["clock"]]
    with open(args.chains) as handle:
        report = handle.read()
    for row in flops:
        port = row["chain"].split(" <- ")[0]
        match = re.match(r"scan_in\[(\d+)\]$", port)
        if not match:
            fail("chains", "%s is on no chain (%s)" % (row["name"], row["chain"]))
            continue
        chain = int(match.group(1))
        if (chain == 8) != (row["clock"] == "ring_clk"):
            fail("chains", "%s of %s is on chain %d" % (row["name"], row["clock"], chain))
    total = sum(int(m.group(1)) for m in re.finditer(r"^\d+\s+(\d+)\s", report, re.M))
    scan = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    if total != scan:
        fail("chains", "the chain report holds %d flops, the database %d" % (total, scan))
    print("chains: %d spare flops, %d flops in the report" % (len(flops), total))

# ----------------------------------------------------------------------------
# Reach and area
# ----------------------------------------------------------------------------

if reach:
    clusters = cluster_table(found.values())
    worst = {}
    counts = {}
    for inst, clock, (x, y) in registers():
        if clock not in reach:
            fail("reach", "register %s is clocked from '%s'" % (inst.getName(), clock))
            continue
        distances = [abs(x - entry["center"][0]) + abs(y - entry["center"][1])
                     for entry in clusters.values() if clock in entry["clocks"]]
        distance = min(distances) / dbu if distances else float("inf")
        counts[clock] = counts.get(clock, 0) + 1
        if clock not in worst or distance > worst[clock][0]:
            worst[clock] = (distance, inst.getName())
    for clock in sorted(reach):
        if clock not in worst:
            fail("reach", "no %s register found" % clock)
            continue
        distance, name = worst[clock]
        print("reach %s: %d registers, farthest %.1f um from a cluster with %s flops (%s)"
              % (clock, counts[clock], distance, clock, name))
        if distance > reach[clock]:
            fail("reach", "%s register %s is %.1f um from a cluster with %s flops, over %.1f"
                 % (clock, name, distance, clock, reach[clock]))

    spare_area = 0
    cell_area = 0
    cell_count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or NOT_LOGIC.match(master.getName()):
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        cell_area += area
        cell_count += 1
        if SPARE.match(inst.getName()):
            spare_area += area
    share = 100 * spare_area / cell_area
    flops = sum(1 for row in rows.values() if row["clock"])
    print("spares: %d clusters, %d cells (%d flops), %.1f um2, %.2f%% of %.1f um2 in %d cells"
          % (len(clusters), len(found), flops, spare_area, share, cell_area, cell_count))
    if args.area_pct is not None and share > args.area_pct:
        fail("area", "spares take %.2f%% of cell area, over %.1f%%" % (share, args.area_pct))

for failure in failures:
    print("SPARE FAIL %s" % failure)
if failures:
    sys.exit(1)
print("SPARE PASS")
