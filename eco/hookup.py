# ============================================================================
# hookup.py             Clock, scan enable and chain of the new registers
# ============================================================================

import csv
import json
import math
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from script import fail, setting  # noqa: E402


DOMAIN      = "clk_ring"
LEAF_LIMIT  = 24
# Every clk_ring leaf of release 1.0 but one drives 24 sinks, and that one
# lies at the domain's edge, up to 50 um from the new flops: on it the far
# flops' clock slew read 64 ps at TT against 60 ps (R20). A clock leaf may
# take CLOCK_EXTRA sinks over the limit, so each new flop is clocked by
# the leaf nearest it.
CLOCK_EXTRA = 2

in_db       = setting("IN_DB")
out_db      = setting("OUT_DB")
report_path = setting("ECO_REPORT")
chains_in   = setting("CHAINS_IN")
chains_out  = setting("CHAINS_OUT")

db = odb.dbDatabase.create()
odb.read_db(db, in_db)
block = db.getChip().getBlock()
report = json.load(open(report_path))

new_flops = [block.findInst(name) for name in report["new_registers"]]
if not new_flops or None in new_flops:
    fail("new registers missing from the database")
if any(not inst.isPlaced() for inst in new_flops):
    fail("new registers are not placed")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ----------------------------------------------------------------------------
# Chain position
# ----------------------------------------------------------------------------

with open(chains_in) as handle:
    rows = list(csv.DictReader(handle, delimiter="\t"))
fields = list(rows[0].keys())

best = None
centroid = (sum(centre(i)[0] for i in new_flops) / len(new_flops),
            sum(centre(i)[1] for i in new_flops) / len(new_flops))
for first, second in zip(rows, rows[1:]):
    if first["chain"] != second["chain"] or first["domain"] != DOMAIN or second["domain"] != DOMAIN:
        continue
    a = block.findInst(first["instance"])
    b = block.findInst(second["instance"])
    if a is None or b is None:
        fail(f"chain table names {first['instance']} or {second['instance']}, not in the database")
    cost = distance(centre(a), centroid) + distance(centroid, centre(b)) - distance(centre(a), centre(b))
    if best is None or cost < best[0]:
        best = (cost, first, second, a, b)
if best is None:
    fail(f"no two consecutive {DOMAIN} flops in any chain")
_, first, second, flop_a, flop_b = best

# Nearest neighbour order from A
order = []
remaining = list(new_flops)
position = centre(flop_a)
while remaining:
    nearest = min(remaining, key=lambda inst: distance(centre(inst), position))
    remaining.remove(nearest)
    order.append(nearest)
    position = centre(nearest)

si_b = flop_b.findITerm("SI")
chain_net = si_b.getNet()
si_b.disconnect()
previous = chain_net
for inst in order:
    inst.findITerm("SI").connect(previous)
    previous = inst.findITerm("QN").getNet()
    if previous is None:
        fail(f"{inst.getName()} has no QN net")
si_b.connect(previous)

# ----------------------------------------------------------------------------
# Clock and scan enable leaves
# ----------------------------------------------------------------------------

domain_flops = [block.findInst(row["instance"]) for row in rows if row["domain"] == DOMAIN]


def leaves(pin):
    nets = {}
    for inst in domain_flops:
        net = inst.findITerm(pin).getNet()
        if net is not None:
            nets[net.getName()] = net
    return list(nets.values())


def hook(pin, limit):
    choices = []
    candidates = leaves(pin)
    for inst in order:
        point = centre(inst)
        ranked = sorted(candidates, key=lambda net: min(distance(point, centre(t.getInst()))
                                                        for t in net.getITerms() if t.isInputSignal()))
        for net in ranked:
            loads = sum(1 for t in net.getITerms() if t.isInputSignal())
            if loads < limit:
                inst.findITerm(pin).connect(net)
                choices.append((inst.getName(), net.getName(), loads + 1))
                break
        else:
            fail(f"no {pin} leaf with room for {inst.getName()}")
    return choices


clock_choices = hook("CLK", LEAF_LIMIT + CLOCK_EXTRA)
enable_choices = hook("SE", LEAF_LIMIT)

# ----------------------------------------------------------------------------
# Chain table
# ----------------------------------------------------------------------------

inserted = []
for inst in order:
    entry = dict(first)
    entry["instance"] = inst.getName()
    entry["cell"] = inst.getMaster().getName()
    inserted.append(entry)
index = rows.index(second)
rows[index:index] = inserted
for chain in sorted({row["chain"] for row in rows}, key=int):
    members = [row for row in rows if row["chain"] == chain]
    for position, row in enumerate(members):
        row["position"] = str(position)
with open(chains_out, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=fields, delimiter="\t", lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)

lengths = {}
for row in rows:
    lengths[row["chain"]] = lengths.get(row["chain"], 0) + 1
longest, shortest = max(lengths.values()), min(lengths.values())
report["chain"] = {"chain": first["chain"], "after": flop_a.getName(), "before": flop_b.getName(),
                   "order": [inst.getName() for inst in order],
                   "longest": longest, "shortest": shortest,
                   "balance_pct": round(100 * (longest - shortest) / shortest, 2)}
report["clock_leaves"] = clock_choices
report["enable_leaves"] = enable_choices
with open(report_path, "w") as handle:
    json.dump(report, handle, indent=1)
odb.write_db(db, out_db)
print(f"hookup: {len(order)} flops in chain {first['chain']} between {flop_a.getName()} and {flop_b.getName()}, "
      f"chains {shortest} to {longest} ({report['chain']['balance_pct']}%)")
print(f"hookup: clock leaves {sorted({c[1] for c in clock_choices})}, enable leaves {sorted({c[1] for c in enable_choices})}")
