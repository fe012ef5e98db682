# ============================================================================
# route_changed.py      Routes the changed nets with all other wires held
# ============================================================================

import json
import os
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from script import setting  # noqa: E402
import wires  # noqa: E402


in_db   = setting("IN_DB")
out_db  = setting("OUT_DB")
changed_path = setting("CHANGED_NETS")
work    = setting("ECO_WORK")
lefs    = [setting("TECH_LEF")] + setting("CELL_LEFS").split() + [setting("MACRO_LEF")]
here    = os.path.dirname(os.path.abspath(__file__))
start   = time.time()

# The scratch session reads the patched layout from DEF
patched = odb.dbDatabase.create()
odb.read_db(patched, in_db)
patched_def = os.path.join(work, "patched.def")
odb.write_def(patched.getChip().getBlock(), patched_def)

tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(patched_def)
block = design.getBlock()

changed = set(open(changed_path).read().split())
missing = sorted(name for name in changed if block.findNet(name) is None)
if missing:
    sys.exit(f"route_changed: {len(missing)} changed nets are not in the DEF, first {missing[0]}")

# ----------------------------------------------------------------------------
# Every other net is held: its shapes become special wires
# ----------------------------------------------------------------------------

# With ECO_HOLD_OBSTRUCTIONS=1 the held shapes near the changed nets also
# become routing obstructions. The router does not keep clear of special
# wires of signal nets everywhere (R18), but with the obstructions it did
# not converge either, so the release's stage leaves them off.
OBSTRUCT = os.environ.get("ECO_HOLD_OBSTRUCTIONS", "0") == "1"
MARGIN = 20000
xs, ys = [], []
for name in changed:
    for iterm in block.findNet(name).getITerms():
        x, y = iterm.getInst().getLocation()
        xs.append(x)
        ys.append(y)
region = (min(xs) - MARGIN, min(ys) - MARGIN, max(xs) + MARGIN, max(ys) + MARGIN)
via_boxes = {}
obstructions = 0


def obstruct(layer, x0, y0, x1, y1):
    global obstructions
    if not OBSTRUCT or x1 < region[0] or x0 > region[2] or y1 < region[1] or y0 > region[3]:
        return
    odb.dbObstruction_create(block, layer, x0, y0, x1, y1)
    obstructions += 1


rects = wires.def_net_rects(patched_def)
held = boxes = 0
for net in block.getNets():
    if net.isSpecial():
        continue
    wire = net.getWire()
    if net.getName() in changed:
        if wire is not None:
            odb.dbWire_destroy(wire)
        continue
    net.setSpecial()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    for box in wires.path_shapes(wire):
        if box.isVia():
            x, y = box.getViaXY()
            via = box.getTechVia() or box.getVia()
            odb.dbSBox_create(swire, via, x, y, "NONE")
            if via.getName() not in via_boxes:
                via_boxes[via.getName()] = [(v.getTechLayer(), v.xMin(), v.yMin(), v.xMax(), v.yMax())
                                            for v in via.getBoxes() if v.getTechLayer() is not None]
            for layer, x0, y0, x1, y1 in via_boxes[via.getName()]:
                obstruct(layer, x + x0, y + y0, x + x1, y + y1)
        else:
            odb.dbSBox_create(swire, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            obstruct(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
        boxes += 1
    for layer, x, y, dx1, dy1, dx2, dy2 in rects.get(net.getName(), []):
        layer = block.getTech().findLayer(layer)
        odb.dbSBox_create(swire, layer, x + dx1, y + dy1, x + dx2, y + dy2, "NONE")
        obstruct(layer, x + dx1, y + dy1, x + dx2, y + dy2)
        boxes += 1
    odb.dbWire_destroy(wire)
    held += 1
print(f"route_changed: {held} nets held as {boxes} special shapes, {obstructions} obstructions near the "
      f"changed nets, {len(changed)} nets to route, {time.time() - start:.0f} s")

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

route_start = time.time()
design.evalTclString(f"source {here}/route_changed.tcl")
route_seconds = time.time() - route_start
print(f"route_changed: global and detailed route of the changed nets in {route_seconds:.0f} s")

scratch_def = os.path.join(work, "scratch_routed.def")
odb.write_def(block, scratch_def)
routed_rects = wires.def_net_rects(scratch_def, changed)
routed = {}
unrouted = []
for name in sorted(changed):
    net = block.findNet(name)
    terminals = len(list(net.getITerms())) + len(list(net.getBTerms()))
    if net.getWire() is None:
        if terminals > 1:
            unrouted.append(name)
        continue
    routed[name] = wires.decode(net.getWire(), routed_rects.get(name, []))
if unrouted:
    sys.exit(f"route_changed: {len(unrouted)} changed nets have no wire, first {unrouted[0]}")
with open(os.path.join(work, "routed_wires.json"), "w") as handle:
    json.dump(routed, handle)

# ----------------------------------------------------------------------------
# Splice into the patched database
# ----------------------------------------------------------------------------

target = patched.getChip().getBlock()
for name, ops in routed.items():
    wires.encode(target.findNet(name), ops, source_block=block)
odb.write_db(patched, out_db)
with open(os.path.join(work, "route_changed.rpt"), "w") as handle:
    handle.write(f"nets held\t{held}\nnets routed\t{len(routed)}\n"
                 f"route seconds\t{route_seconds:.0f}\ntotal seconds\t{time.time() - start:.0f}\n")
print(f"route_changed: {len(routed)} nets spliced into {out_db}, {time.time() - start:.0f} s in all")
