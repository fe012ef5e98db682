# ============================================================================
# slvt_share.py         Share of SLVT instances in a database
# ============================================================================

import os
import sys
from collections import Counter

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from result import cannot_measure, figure, finish  # noqa: E402

NAME = "slvt_share_pct"
LIMIT_PCT = 25.0
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")


def flavour(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    for suffix in ("_SL", "_L", "_R"):
        if name.endswith(suffix):
            return suffix[1:]
    return "other"


def main():
    if len(sys.argv) != 2:
        cannot_measure(NAME, LIMIT_PCT, "usage: openroad -python -exit slvt_share.py DATABASE.odb")
    path = sys.argv[1]
    if not os.path.isfile(path):
        cannot_measure(NAME, LIMIT_PCT, f"{path} does not exist")
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        cannot_measure(NAME, LIMIT_PCT, f"{path} holds no block")
    block = db.getChip().getBlock()

    # Taps, fill and decap are set aside, macros stay in the count
    counts = Counter()
    set_aside = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in PHYSICAL_TYPES or master.getName().startswith(PHYSICAL_PREFIXES):
            set_aside[master.getType()] += 1
            continue
        counts[flavour(master)] += 1
    total = sum(counts.values())
    if total == 0:
        cannot_measure(NAME, LIMIT_PCT, f"{path} holds no logic instance")
    if counts["other"]:
        cannot_measure(NAME, LIMIT_PCT, f"{counts['other']} instance(s) of a cell with no flavour suffix")

    print(f"SLVT share of {path}")
    for key in ("SL", "L", "R", "macro"):
        print(f"  {key:8s} {counts[key]:8d}")
    print(f"  {'counted':8s} {total:8d}")
    for kind, count in sorted(set_aside.items()):
        print(f"  set aside, {kind:16s} {count:8d}")

    share = 100.0 * counts["SL"] / total
    figure("instances", total, "-", "report")
    figure("slvt_instances", counts["SL"], "-", "report")
    finish(NAME, share <= LIMIT_PCT, share, LIMIT_PCT)


if __name__ == "__main__":
    main()
