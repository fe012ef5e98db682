# ============================================================================
# place_cells.py        Places new cells on filler sites near their nets
# ============================================================================

import bisect
import json
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from script import fail, setting  # noqa: E402
import wires  # noqa: E402


FILLER_PREFIXES = ("FILLER", "DECAP")
SEARCH_ROWS     = 100

in_db       = setting("IN_DB")
out_db      = setting("OUT_DB")
report_path = setting("ECO_REPORT")

db = odb.dbDatabase.create()
odb.read_db(db, in_db)
block = db.getChip().getBlock()
report = json.load(open(report_path))


def is_filler(inst):
    return inst.getMaster().getName().startswith(FILLER_PREFIXES)


# ----------------------------------------------------------------------------
# Row occupancy
# ----------------------------------------------------------------------------

rows = sorted(block.getRows(), key=lambda row: row.getOrigin()[1])
row_y = [row.getOrigin()[1] for row in rows]
site_width = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()

# Per row: sorted list of [x_start, x_end, instance] for placed instances
occupants = {index: [] for index in range(len(rows))}
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    box = inst.getBBox()
    first = bisect.bisect_left(row_y, box.yMin())
    for index in range(max(0, first - 1), len(rows)):
        if row_y[index] >= box.yMax():
            break
        if row_y[index] + row_height <= box.yMin():
            continue
        occupants[index].append([box.xMin(), box.xMax(), inst])
for index in occupants:
    occupants[index].sort(key=lambda entry: entry[0])

unplaced = [inst for inst in block.getInsts() if not inst.isPlaced()]
if not unplaced:
    # The hold repair before routing may add no buffer
    odb.write_db(db, out_db)
    print("place_cells: no unplaced cell, database written unchanged")
    sys.exit(0)


def target(inst):
    """Mean of the placed pins on the cell's signal nets."""
    xs, ys = [], []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        for other in net.getITerms():
            cell = other.getInst()
            if cell.getId() != inst.getId() and cell.isPlaced():
                x, y = cell.getLocation()
                xs.append(x)
                ys.append(y)
        for bterm in net.getBTerms():
            placed, x, y = bterm.getFirstPinLocation()
            if placed:
                xs.append(x)
                ys.append(y)
    if not xs:
        return None
    return sum(xs) / len(xs), sum(ys) / len(ys), len(xs)


# ----------------------------------------------------------------------------
# Pin access under the held wiring
# ----------------------------------------------------------------------------

# The changed nets are routed with every other wire held in place, so a new
# cell must not stand where held M2 wires cover its pins. A pin is reached
# at the M2 tracks that cross it, and a crossing is free when no held M2
# shape lies on that track within ACCESS_CLEAR of it. Each signal pin needs
# ACCESS_POINTS free crossings.
ACCESS_CLEAR  = 72
ACCESS_POINTS = 2
ACCESS_ALL    = os.environ.get("ECO_ACCESS_ALL", "1") == "1"
BIN           = 2000

tech = db.getTech()
m2 = tech.findLayer("M2")
track_ys = sorted(block.findTrackGrid(m2).getGridY())

new_nets = set()
for inst in unplaced:
    for iterm in inst.getITerms():
        if iterm.getNet() is not None:
            new_nets.add(iterm.getNet().getId())
region = [None, None, None, None]
for inst in unplaced:
    point = target(inst)
    if point is None:
        continue
    x, y = point[0], point[1]
    region = [x if region[0] is None else min(region[0], x), y if region[1] is None else min(region[1], y),
              x if region[2] is None else max(region[2], x), y if region[3] is None else max(region[3], y)]
# Held shapes are gathered as far as the search for a site reaches
margin = SEARCH_ROWS * row_height + 40 * site_width
held_m2 = {}
via_m2 = {}
# Held shapes on M1 and M2, by layer and bin, for the clearance of the new
# cell's own pin and obstruction shapes: segments, vias and patches
held_low = {"M1": {}, "M2": {}}
via_low = {}


def hold_low(layer, rect):
    bins = held_low[layer]
    for bx in range(rect[0] // BIN, rect[2] // BIN + 1):
        for by in range(rect[1] // BIN, rect[3] // BIN + 1):
            bins.setdefault((bx, by), []).append(rect)


near_nets = set()
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getId() in new_nets or region[0] is None:
        continue
    # A routed wire stays near the box of its net's pins
    xs, ys = [], []
    for iterm in net.getITerms():
        x, y = iterm.getInst().getLocation()
        xs.append(x)
        ys.append(y)
    for bterm in net.getBTerms():
        placed, x, y = bterm.getFirstPinLocation()
        if placed:
            xs.append(x)
            ys.append(y)
    if not xs or max(xs) < region[0] - margin or min(xs) > region[2] + margin \
            or max(ys) < region[1] - margin or min(ys) > region[3] + margin:
        continue
    near_nets.add(net.getName())
    for item in wires.path_shapes(wire):
        if item.isVia():
            via = item.getTechVia() or item.getVia()
            x, y = item.getViaXY()
            if via.getName() not in via_low:
                via_low[via.getName()] = [(b.getTechLayer().getName(), b.xMin(), b.yMin(), b.xMax(), b.yMax())
                                          for b in via.getBoxes() if b.getTechLayer() is not None
                                          and b.getTechLayer().getName() in held_low]
            for layer, x0, y0, x1, y1 in via_low[via.getName()]:
                hold_low(layer, (x + x0, y + y0, x + x1, y + y1))
            if via.getName() not in via_m2:
                via_m2[via.getName()] = [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in via.getBoxes()
                                         if b.getTechLayer() is not None and b.getTechLayer().getName() == "M2"]
            rects = [(x + x0, y + y0, x + x1, y + y1) for x0, y0, x1, y1 in via_m2[via.getName()]]
        elif item.getTechLayer() == m2:
            rects = [(item.xMin(), item.yMin(), item.xMax(), item.yMax())]
            hold_low("M2", rects[0])
        else:
            if item.getTechLayer().getName() in held_low:
                hold_low(item.getTechLayer().getName(), (item.xMin(), item.yMin(), item.xMax(), item.yMax()))
            continue
        for rect in rects:
            for bx in range(rect[0] // BIN, rect[2] // BIN + 1):
                for by in range(rect[1] // BIN, rect[3] // BIN + 1):
                    held_m2.setdefault((bx, by), []).append(rect)


# Patches (RECT) of the held wires, read from a DEF of the database
patch_def = out_db + ".patches.def"
odb.write_def(block, patch_def)
for name, patches in wires.def_net_rects(patch_def, near_nets).items():
    for layer, x, y, dx1, dy1, dx2, dy2 in patches:
        if layer in held_low:
            hold_low(layer, (x + dx1, y + dy1, x + dx2, y + dy2))
os.remove(patch_def)

# Clearance of a new cell's M1 and M2 shapes from held shapes, in DBU:
# side spacing across the layer's direction, end-of-line spacing along it,
# and corner to corner in both directions. A new cell whose pin lies under a held wire shorts
# to it, and no route of the changed nets can mend that (run record R20).
SIDE_CLEAR   = 18
END_CLEAR    = 40
CORNER_CLEAR = 20
VERTICAL     = {"M1": True, "M2": False}


def too_close(layer, a, b):
    dx = max(0, max(a[0], b[0]) - min(a[2], b[2]))
    dy = max(0, max(a[1], b[1]) - min(a[3], b[3]))
    along, across = (dy, dx) if VERTICAL[layer] else (dx, dy)
    if along == 0 and across == 0:
        return True
    if across == 0:
        return along < END_CLEAR
    if along == 0:
        return across < SIDE_CLEAR
    # the router's corner rule is a square window, not a distance (R20)
    return along < CORNER_CLEAR and across < CORNER_CLEAR


def master_low_shapes(master):
    shapes = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for geometry in mpin.getGeometry():
                layer = geometry.getTechLayer()
                if layer is not None and layer.getName() in held_low:
                    shapes.append((layer.getName(), geometry.xMin(), geometry.yMin(),
                                   geometry.xMax(), geometry.yMax()))
    for obstruction in master.getObstructions():
        layer = obstruction.getTechLayer()
        if layer is not None and layer.getName() in held_low:
            shapes.append((layer.getName(), obstruction.xMin(), obstruction.yMin(),
                           obstruction.xMax(), obstruction.yMax()))
    return shapes


low_shapes = {}


def clear_of_held(master, x, y, orient):
    if master.getName() not in low_shapes:
        low_shapes[master.getName()] = master_low_shapes(master)
    height = master.getHeight()
    reach = END_CLEAR
    for layer, x0, y0, x1, y1 in low_shapes[master.getName()]:
        if orient == "MX":
            y0, y1 = height - y1, height - y0
        shape = (x + x0, y + y0, x + x1, y + y1)
        for bx in range((shape[0] - reach) // BIN, (shape[2] + reach) // BIN + 1):
            for by in range((shape[1] - reach) // BIN, (shape[3] + reach) // BIN + 1):
                for rect in held_low[layer].get((bx, by), ()):
                    if too_close(layer, shape, rect):
                        return False
    return True


def crossing_free(x, y):
    box = (x - ACCESS_CLEAR, y - 9, x + ACCESS_CLEAR, y + 9)
    for bx in range(box[0] // BIN, box[2] // BIN + 1):
        for by in range(box[1] // BIN, box[3] // BIN + 1):
            for rect in held_m2.get((bx, by), ()):
                if rect[0] < box[2] and rect[2] > box[0] and rect[1] < box[3] and rect[3] > box[1]:
                    return False
    return True


def pin_boxes(master):
    pins = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = []
        for mpin in mterm.getMPins():
            for geometry in mpin.getGeometry():
                if geometry.getTechLayer() is not None and geometry.getTechLayer().getName() == "M1":
                    boxes.append((geometry.xMin(), geometry.yMin(), geometry.xMax(), geometry.yMax()))
        if boxes:
            pins.append(boxes)
    return pins


def accessible(master, x, y, orient):
    height = master.getHeight()
    for boxes in pin_boxes(master):
        free = 0
        crossings = 0
        for x0, y0, x1, y1 in boxes:
            if orient == "MX":
                y0, y1 = height - y1, height - y0
            centre = x + (x0 + x1) // 2
            first = bisect.bisect_left(track_ys, y + y0 + 9)
            for index in range(first, len(track_ys)):
                track = track_ys[index]
                if track > y + y1 - 9:
                    break
                crossings += 1
                if crossing_free(centre, track):
                    free += 1
        if free < min(ACCESS_POINTS, crossings) or (ACCESS_ALL and free < crossings):
            return False
    return True


def windows(index, master, x_target):
    """The site-aligned window nearest the target that holds only fillers
    or nothing and leaves every pin of the cell reachable."""
    width = master.getWidth()
    row = rows[index]
    x_low = row.getBBox().xMin()
    x_high = row.getBBox().xMax()
    blocked = [(start, end) for start, end, inst in occupants[index] if not is_filler(inst)]
    free_start = x_low
    candidates = []
    for start, end in blocked + [(x_high, x_high)]:
        if start - free_start >= width:
            first = x_low + ((free_start - x_low + site_width - 1) // site_width) * site_width
            for x in range(first, start - width + 1, site_width):
                candidates.append((abs(x + width / 2 - x_target), x))
        free_start = max(free_start, end)
    for distance, x in sorted(candidates):
        if distance > SEARCH_ROWS * row_height:
            break
        if accessible(master, x, row_y[index], row.getOrient()) and \
                clear_of_held(master, x, row_y[index], row.getOrient()):
            return distance, x
    return None


# ----------------------------------------------------------------------------
# Placement, cells with most placed neighbours first
# ----------------------------------------------------------------------------

removed_fillers = []
placed = []
pending = list(unplaced)
while pending:
    scored = [(target(inst), inst) for inst in pending]
    scored = [(point, inst) for point, inst in scored if point is not None]
    if not scored:
        fail(f"{len(pending)} new cells have no placed neighbour")
    point, inst = max(scored, key=lambda entry: entry[0][2])
    pending.remove(inst)
    width = inst.getMaster().getWidth()
    x_target, y_target, _ = point
    centre = min(range(len(rows)), key=lambda i: abs(row_y[i] + row_height / 2 - y_target))
    best = None
    for offset in range(SEARCH_ROWS):
        for index in {centre - offset, centre + offset}:
            if not 0 <= index < len(rows):
                continue
            found = windows(index, inst.getMaster(), x_target)
            if found is None:
                continue
            cost = found[0] + abs(row_y[index] + row_height / 2 - y_target)
            if best is None or cost < best[0]:
                best = (cost, index, found[1])
        if best is not None and best[0] < offset * row_height:
            break
    if best is None:
        fail(f"no free site for {inst.getName()}")
    _, index, x = best
    for entry in list(occupants[index]):
        start, end, other = entry
        if end > x and start < x + width:
            if not is_filler(other):
                fail(f"{inst.getName()} would overlap {other.getName()}")
            removed_fillers.append(other.getName())
            occupants[index].remove(entry)
            odb.dbInst_destroy(other)
    row = rows[index]
    inst.setOrient(row.getOrient())
    inst.setLocation(x, row_y[index])
    inst.setPlacementStatus("PLACED")
    occupants[index].append([x, x + width, inst])
    occupants[index].sort(key=lambda entry: entry[0])
    placed.append({"cell": inst.getName(), "master": inst.getMaster().getName(),
                   "x_um": x / 1000, "y_um": row_y[index] / 1000,
                   "from_target_um": round(best[0] / 1000, 3)})

report.setdefault("placed", []).extend(placed)
report.setdefault("removed_fillers", []).extend(removed_fillers)
with open(report_path, "w") as handle:
    json.dump(report, handle, indent=1)
odb.write_db(db, out_db)
worst = max(entry["from_target_um"] for entry in placed)
print(f"place_cells: {len(placed)} cells placed, {len(removed_fillers)} fillers removed, "
      f"farthest {worst:.2f} um from its target")
