# ============================================================================
# utilization.py        Core utilization of the placed and final databases
# ============================================================================

import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from result import cannot_measure, figure, finish  # noqa: E402

NAME = "utilization_pct"
START_PCT = 52.0
LIMIT_PCT = 70.0


def utilization(path):
    """Cells, taps and macros over the core area, fill and decap aside."""
    if not os.path.isfile(path):
        cannot_measure(NAME, LIMIT_PCT, f"{path} does not exist")
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        cannot_measure(NAME, LIMIT_PCT, f"{path} holds no block")
    block = db.getChip().getBlock()
    core = block.getCoreArea()
    if core.dx() <= 0 or core.dy() <= 0:
        cannot_measure(NAME, LIMIT_PCT, f"{path} has no core area")
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += master.getWidth() * master.getHeight()
    return 100.0 * area / (core.dx() * core.dy())


def main():
    stages = [argument.split("=", 1) for argument in sys.argv[1:]]
    if not stages or any(len(stage) != 2 for stage in stages):
        cannot_measure(NAME, LIMIT_PCT, "usage: openroad -python -exit utilization.py STAGE=DATABASE.odb ...")

    worst = 0.0
    for stage, path in stages:
        used = utilization(path)
        print(f"  {stage:8s} {used:6.2f} %   {path}")
        figure(stage, used, LIMIT_PCT, "pass" if used <= LIMIT_PCT else "fail")
        worst = max(worst, used)
    print(f"  floorplan start {START_PCT:.0f} %, routability limit {LIMIT_PCT:.0f} %")
    finish(NAME, worst <= LIMIT_PCT, worst, LIMIT_PCT)


if __name__ == "__main__":
    main()
