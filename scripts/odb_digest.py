# ============================================================================
# odb_digest.py : compare two databases by content, not by bytes
# ============================================================================
#
#   openroad -exit -no_splash -no_init -python scripts/odb_digest.py -- \
#     A.odb B.odb
#
# Two rebuilds of one stage can differ in their bytes and still hold the
# same design. This compares what a stage makes, section by section:
#
#   instances  name, master, location, orientation, placement status
#   nets       name, signal type, and the instance pins and ports on it
#   guides     each net's global-route guides (layer and box)
#   wires      each net's routed wire: its encoding, opcode and datum of
#              every point, via and rectangle, in order
#   special    each special net's wire shapes (layer, box)
#
# It prints one line a section, EQUAL or the count of differing objects
# with the first few names, and ends with DIGEST EQUAL (exit 0) or
# DIGEST DIFFER (exit 1). A database that cannot be read fails.
#
#   ... odb_digest.py -- --inject FAULT A.odb OUT.odb
#
# writes a copy of A with one deliberate change, for the check's own
# fault test: moved (one standard cell one site to the right),
# unconnected (one input pin taken off its net) or wire (one routed
# net's wire destroyed; fails on a database without wires).

import hashlib
import sys

import odb


def digest(text):
    return hashlib.sha1(text.encode()).hexdigest()[:16]


def wire_text(wire):
    """The wire's own encoding: each opcode with its datum, in order."""
    if wire is None:
        return ""
    return ";".join(f"{wire.getOpcode(i)}:{wire.getData(i)}" for i in range(wire.count()))


def sections(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"DIGEST FAIL: cannot read {path}")
    block = db.getChip().getBlock()
    out = {"instances": {}, "nets": {}, "guides": {}, "wires": {}, "special": {}}
    for inst in block.getInsts():
        x, y = inst.getLocation()
        out["instances"][inst.getName()] = (
            f"{inst.getMaster().getName()} {x} {y} {inst.getOrient()} "
            f"{inst.getPlacementStatus()}")
    for net in block.getNets():
        name = net.getName()
        pins = sorted(f"{it.getInst().getName()}/{it.getMTerm().getName()}"
                      for it in net.getITerms())
        pins += sorted(f"port:{bt.getName()}" for bt in net.getBTerms())
        out["nets"][name] = digest(f"{net.getSigType()} " + " ".join(pins))
        guides = sorted((g.getLayer().getName(), g.getBox().xMin(), g.getBox().yMin(),
                         g.getBox().xMax(), g.getBox().yMax()) for g in net.getGuides())
        out["guides"][name] = digest(repr(guides))
        if net.isSpecial():
            shapes = []
            for swire in net.getSWires():
                for box in swire.getWires():
                    layer = box.getTechLayer()
                    shapes.append((layer.getName() if layer else "via", box.xMin(),
                                   box.yMin(), box.xMax(), box.yMax()))
            out["special"][name] = digest(repr(sorted(shapes)))
        else:
            out["wires"][name] = digest(wire_text(net.getWire()))
    return out


def inject(fault, path, out):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        sys.exit(f"DIGEST FAIL: cannot read {path}")
    block = db.getChip().getBlock()
    cells = sorted((i for i in block.getInsts()
                    if i.getMaster().getType() == "CORE" and i.getITerms()),
                   key=lambda i: i.getName())
    if fault == "moved":
        inst = cells[len(cells) // 2]
        x, y = inst.getLocation()
        inst.setLocation(x + db.getChip().getBlock().getRows()[0].getSite().getWidth(), y)
        print(f"moved {inst.getName()}")
    elif fault == "unconnected":
        for inst in cells[len(cells) // 2:]:
            pins = [it for it in inst.getITerms()
                    if it.isInputSignal() and it.getNet() is not None]
            if pins:
                print(f"unconnected {inst.getName()}/{pins[0].getMTerm().getName()}")
                pins[0].disconnect()
                break
    elif fault == "wire":
        nets = sorted((n for n in block.getNets() if n.getWire() is not None),
                      key=lambda n: n.getName())
        if not nets:
            sys.exit("DIGEST FAIL: no routed net to change")
        net = nets[len(nets) // 2]
        odb.dbWire.destroy(net.getWire())
        print(f"wire of {net.getName()} destroyed")
    else:
        sys.exit(f"DIGEST FAIL: unknown fault {fault}")
    odb.write_db(db, out)


def main():
    args = [a for a in sys.argv[1:] if a != "--"]
    if len(args) == 4 and args[0] == "--inject":
        inject(args[1], args[2], args[3])
        return
    if len(args) != 2:
        sys.exit("usage: odb_digest.py A.odb B.odb")
    first, second = sections(args[0]), sections(args[1])
    differ = False
    for section in first:
        a, b = first[section], second[section]
        names = sorted(set(a) | set(b))
        bad = [n for n in names if a.get(n) != b.get(n)]
        if bad:
            differ = True
            print(f"{section:10s} {len(bad)} of {len(names)} differ: {', '.join(bad[:5])}")
        else:
            print(f"{section:10s} EQUAL ({len(names)})")
    print("DIGEST DIFFER" if differ else "DIGEST EQUAL")
    sys.exit(1 if differ else 0)


main()
