# ============================================================================
# make_bad.py           Deliberately bad databases for the check self-test
# ============================================================================

import csv
import math
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_cells import DELAY_MASTER, HOLD_NAME, PAD_NAME  # noqa: E402

PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


def fail(message):
    sys.exit(f"make_bad: {message}")


def logic_insts(block):
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_TYPES or master.getName().startswith(PHYSICAL_PREFIXES):
            continue
        yield inst


def area(master):
    return master.getWidth() * master.getHeight()


# ----------------------------------------------------------------------------
# Kinds of fault
# ----------------------------------------------------------------------------

def hold_buffers(db, block):
    """Just enough hold<N> buffers to reach 10% of the cell area."""
    buffer = db.findMaster("BUFx2_ASAP7_75t_L")
    cells = sum(area(inst.getMaster()) for inst in logic_insts(block))
    held = sum(area(inst.getMaster()) for inst in logic_insts(block)
               if HOLD_NAME.search(inst.getName()) or PAD_NAME.search(inst.getName())
               or DELAY_MASTER.match(inst.getMaster().getName()))
    count = max(1, math.ceil((0.1 * cells - 1.1 * held) / (0.9 * area(buffer))))
    while (held + count * area(buffer)) < 0.1 * (cells + count * area(buffer)):
        count += 1
    for index in range(count):
        odb.dbInst_create(block, buffer, f"hold{900000 + index}")
    print(f"make_bad: {count} hold buffers added")


def slvt_swap(db, block):
    """LVT cells swapped for SLVT until one more than 25% are SLVT."""
    insts = [inst for inst in logic_insts(block)] + [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    slvt = sum(1 for inst in insts if inst.getMaster().getName().endswith("_SL"))
    needed = math.floor(0.25 * len(insts)) + 1 - slvt
    swapped = 0
    for inst in insts:
        if swapped >= needed:
            break
        name = inst.getMaster().getName()
        if name.endswith("_L"):
            twin = db.findMaster(name[:-2] + "_SL")
            if twin is not None:
                inst.swapMaster(twin)
                swapped += 1
    if swapped < needed:
        fail(f"only {swapped} of {needed} cells have an SLVT twin")
    print(f"make_bad: {swapped} cells swapped to SLVT")


def crowd(db, block):
    """Unplaced logic cells until the core is just over 70% full."""
    filler = db.findMaster("DFFHQNx3_ASAP7_75t_L")
    core = block.getCoreArea()
    used = sum(area(inst.getMaster()) for inst in block.getInsts()
               if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    count = math.floor((0.70 * core.dx() * core.dy() - used) / area(filler)) + 1
    for index in range(count):
        odb.dbInst_create(block, filler, f"crowd_{index}")
    print(f"make_bad: {count} cells of {filler.getName()} added")


def broken_chain(db, block, chains, chain=5, position=200):
    """The SI pin of one flop takes the input of the flop before it."""
    stages = {}
    with open(chains) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if int(row["chain"]) == chain:
                stages[int(row["position"])] = row["instance"]
    skipped = block.findInst(stages[position - 1])
    victim = block.findInst(stages[position])
    if skipped is None or victim is None:
        fail(f"chain {chain} positions {position - 1} and {position} are not in the database")
    source = skipped.findITerm("SI").getNet()
    pin = victim.findITerm("SI")
    pin.disconnect()
    pin.connect(source)
    print(f"make_bad: chain {chain} position {position} now skips {stages[position - 1]}")


def late_gated_branch(db, block, stages=8):
    """A string of buffers after the core root gate delays the gated branch."""
    buffer = db.findMaster("BUFx2_ASAP7_75t_L")
    gate = block.findInst("u_clock_ctrl.u_root_gate.u_icg")
    if gate is None:
        fail("root gate not found")
    output = gate.findITerm("GCLK")
    net = output.getNet()
    x, y = gate.getLocation()
    output.disconnect()
    driven = net
    for index in range(stages):
        stage = odb.dbInst_create(block, buffer, f"bad_delay_{index}")
        stage.setLocation(x, y)
        stage.setPlacementStatus("PLACED")
        stage.findITerm("Y").connect(driven)
        driven = odb.dbNet_create(block, f"bad_delay_net_{index}")
        stage.findITerm("A").connect(driven)
    output.connect(driven)
    print(f"make_bad: {stages} buffers between the root gate and {net.getName()}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) < 4:
        fail("usage: openroad -python -exit make_bad.py KIND IN.odb OUT.odb [CHAINS.tsv]")
    kind, source, target = sys.argv[1:4]
    db = odb.read_db(odb.dbDatabase.create(), source)
    if db is None or db.getChip() is None:
        fail(f"cannot read {source}")
    block = db.getChip().getBlock()
    if kind == "hold":
        hold_buffers(db, block)
    elif kind == "slvt":
        slvt_swap(db, block)
    elif kind == "utilization":
        crowd(db, block)
    elif kind == "chain":
        if len(sys.argv) != 5:
            fail("a broken chain needs the chain table")
        broken_chain(db, block, sys.argv[4])
    elif kind == "clock":
        late_gated_branch(db, block)
    else:
        fail(f"unknown kind {kind}")
    odb.write_db(db, target)


if __name__ == "__main__":
    main()
