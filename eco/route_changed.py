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
changed_path = setting("ROUTE_NETS")
work    = setting("ECO_WORK")
# Boxes (DBU) near earlier faults, written by route_rounds.py: a held net
# with a shape in one of them stays a regular net with its wire
regular_path = os.environ.get("REGULAR_BOXES", "").strip()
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
if not changed:
    sys.exit("route_changed: no nets to route")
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
# The box of the rule check after the route: the routed nets' pins and a margin
check_margin = round(float(os.environ.get("CHECK_MARGIN_UM", "3")) * block.getDbUnitsPerMicron())
with open(os.path.join(work, "check_box.txt"), "w") as handle:
    handle.write(f"{min(xs) - check_margin} {min(ys) - check_margin} "
                 f"{max(xs) + check_margin} {max(ys) + check_margin}\n")
via_boxes = {}
obstructions = 0

regular_boxes = json.load(open(regular_path)) if regular_path else []


def obstruct(layer, x0, y0, x1, y1):
    global obstructions
    if not OBSTRUCT or x1 < region[0] or x0 > region[2] or y1 < region[1] or y0 > region[3]:
        return
    odb.dbObstruction_create(block, layer, x0, y0, x1, y1)
    obstructions += 1


# A held net near an earlier fault stays a regular net, with its wire
# marked FIXED. With a fixed net in the design the router never rips up a
# net that came with a wire, and its checks see that net's shapes, which
# they do not see as special wires (R20). The stage checks after the route
# that every such wire is still the same.
def touches(shapes):
    if not regular_boxes:
        return False
    x0 = min(shape[1] for shape in shapes)
    y0 = min(shape[2] for shape in shapes)
    x1 = max(shape[3] for shape in shapes)
    y1 = max(shape[4] for shape in shapes)
    near = [b for b in regular_boxes if b[0] <= x1 and b[2] >= x0 and b[1] <= y1 and b[3] >= y0]
    return any(b[0] <= shape[3] and b[2] >= shape[1] and b[1] <= shape[4] and b[3] >= shape[2]
               for b in near for shape in shapes)


def patches(entries):
    return sorted((layer, x + dx1, y + dy1, x + dx2, y + dy2) for layer, x, y, dx1, dy1, dx2, dy2 in entries)


rects = wires.def_net_rects(patched_def)
held = boxes = 0
regular = []
fixed_before = {}
for net in block.getNets():
    if net.isSpecial():
        continue
    name = net.getName()
    wire = net.getWire()
    if name in changed:
        if wire is not None:
            odb.dbWire_destroy(wire)
        continue
    if wire is None:
        net.setSpecial()
        continue
    # (kind, x0, y0, x1, y1, layer or via)
    shapes = []
    for box in wires.path_shapes(wire):
        if box.isVia():
            # the iterator reuses its shape: take the via and its origin now
            shapes.append(("via", box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                           (box.getTechVia() or box.getVia(), box.getViaXY())))
        else:
            shapes.append(("wire", box.xMin(), box.yMin(), box.xMax(), box.yMax(), box.getTechLayer()))
    for layer, x, y, dx1, dy1, dx2, dy2 in rects.get(name, []):
        shapes.append(("wire", x + dx1, y + dy1, x + dx2, y + dy2, block.getTech().findLayer(layer)))
    if shapes and touches(shapes):
        # its wire again, every path marked FIXED
        ops = wires.decode(wire, rects.get(name, []))
        for item in ops:
            if "type" in item:
                item["type"] = "FIXED"
        fixed_before[name] = (wires.shapes(wire), patches(rects.get(name, [])))
        wires.encode(net, ops)
        regular.append(name)
        continue
    net.setSpecial()
    swire = odb.dbSWire_create(net, "ROUTED")
    for kind, x0, y0, x1, y1, item in shapes:
        if kind == "via":
            via, (x, y) = item
            odb.dbSBox_create(swire, via, x, y, "NONE")
            if via.getName() not in via_boxes:
                via_boxes[via.getName()] = [(v.getTechLayer(), v.xMin(), v.yMin(), v.xMax(), v.yMax())
                                            for v in via.getBoxes() if v.getTechLayer() is not None]
            for layer, vx0, vy0, vx1, vy1 in via_boxes[via.getName()]:
                obstruct(layer, x + vx0, y + vy0, x + vx1, y + vy1)
        else:
            odb.dbSBox_create(swire, item, x0, y0, x1, y1, "NONE")
            obstruct(item, x0, y0, x1, y1)
        boxes += 1
    odb.dbWire_destroy(wire)
    held += 1
with open(os.path.join(work, "regular_nets.txt"), "w") as handle:
    handle.write("".join(f"{name}\n" for name in sorted(regular)))
print(f"route_changed: {held} nets held as {boxes} special shapes, {len(regular)} held as regular nets near "
      f"earlier faults, {obstructions} obstructions near the changed nets, {len(changed)} nets to route, "
      f"{time.time() - start:.0f} s")

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

route_start = time.time()
design.evalTclString(f"source {here}/route_changed.tcl")
route_seconds = time.time() - route_start
print(f"route_changed: global and detailed route of the changed nets in {route_seconds:.0f} s")

scratch_def = os.path.join(work, "scratch_routed.def")
odb.write_def(block, scratch_def)
fixed_rects = wires.def_net_rects(scratch_def, set(fixed_before))
moved = [name for name, before in fixed_before.items()
         if block.findNet(name).getWire() is None
         or (wires.shapes(block.findNet(name).getWire()), patches(fixed_rects.get(name, []))) != before]
if moved:
    sys.exit(f"route_changed: the router changed {len(moved)} held fixed wires, first {moved[0]}")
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
