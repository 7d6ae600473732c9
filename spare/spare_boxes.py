# ============================================================================
# spare_boxes.py : spare clusters and ECO nets of a database as JSON
# ============================================================================

import json
import re
import sys

from openroad import Design, Tech

args = [a for a in sys.argv[1:] if a != "--"]
odb_path, json_path = args[0], args[1]
changes = args[2] if len(args) > 2 else None

tech = Tech()
design = Design(tech)
design.readDb(odb_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(box):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


# Clusters
clusters = {}
for inst in block.getInsts():
    match = re.match(r"^spare_(\d+)_", inst.getName())
    if match:
        box = microns(inst.getBBox())
        old = clusters.get(match.group(1), box)
        clusters[match.group(1)] = [min(old[0], box[0]), min(old[1], box[1]),
                                    max(old[2], box[2]), max(old[3], box[3])]
out = {"clusters": list(clusters.values()), "nets": [], "cells": []}

# Spares that an ECO connected, and the wires of the nets it routed again
if changes:
    with open(changes) as handle:
        for line in handle:
            kind, name = line.split()[:2]
            if kind == "connected":
                out["cells"].append(microns(block.findInst(name).getBBox()))
            elif kind == "rerouted" and not name.startswith("spare_"):
                net = block.findNet(name)
                boxes = [microns(iterm.getInst().getBBox()) for iterm in net.getITerms()] if net else []
                if boxes:
                    out["nets"].append([min(b[0] for b in boxes), min(b[1] for b in boxes),
                                        max(b[2] for b in boxes), max(b[3] for b in boxes)])
json.dump(out, open(json_path, "w"))
print("clusters %d, cells %d, net shapes %d" % (len(out["clusters"]), len(out["cells"]), len(out["nets"])))
