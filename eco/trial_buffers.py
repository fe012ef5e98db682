# ============================================================================
# trial_buffers.py      Buffers on a few ring node pins, to try the route
# ============================================================================

import json
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from script import setting  # noqa: E402


BUFFER = "BUFx2_ASAP7_75t_R"
COUNT  = int(os.environ.get("TRIAL_BUFFERS", "4"))
PREFIX = os.environ.get("TRIAL_PREFIX", "u_ring_node.")

db = odb.dbDatabase.create()
odb.read_db(db, setting("IN_DB"))
block = db.getChip().getBlock()
master = db.findMaster(BUFFER)

# The D pins of the first ring node registers by name
registers = sorted((inst for inst in block.getInsts()
                    if inst.getName().startswith(PREFIX) and inst.getMaster().getName().startswith(("SDF", "DFF"))),
                   key=lambda inst: inst.getName())[:COUNT]
added = []
for index, inst in enumerate(registers):
    pin = inst.findITerm("D")
    net = pin.getNet()
    buffer = odb.dbInst_create(block, master, f"trial.buffer{index}")
    new_net = odb.dbNet_create(block, f"trial.buffer{index}_net")
    pin.disconnect()
    pin.connect(new_net)
    buffer.findITerm("A").connect(net)
    buffer.findITerm("Y").connect(new_net)
    buffer.findITerm("VDD").connect(block.findNet("VDD"))
    buffer.findITerm("VSS").connect(block.findNet("VSS"))
    added.append(buffer.getName())
odb.write_db(db, setting("OUT_DB"))
with open(setting("ECO_REPORT"), "w") as handle:
    json.dump({"added_cells": added, "new_registers": [], "removed_cells": [], "removed_nets": []}, handle, indent=1)
print(f"trial_buffers: {len(added)} buffers before the D pins of {[i.getName() for i in registers]}")
