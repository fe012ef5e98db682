# ============================================================================
# hold_cells.py         Area of hold buffers and delay cells
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from result import cannot_measure, figure, finish  # noqa: E402

NAME = "hold_cell_area_pct"
LIMIT_PCT = 10.0
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")

# repair_timing -hold names each buffer it inserts hold1, hold2 and so on,
# whatever cell it picks, and the flow pads scan inputs for hold with
# buffers named scan_hold_pad. The kit's delay cells are the HB family.
HOLD_NAME = re.compile(r"(^|[./])hold\d+$")
PAD_NAME = re.compile(r"(^|[./])scan_hold_pad(_buffer)?\d*$")
DELAY_MASTER = re.compile(r"^HB\d")
REPAIR_LINE = re.compile(r"Inserted (\d+) hold buffers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--repair-log", action="append", default=[],
                        help="log of a stage that ran hold repair, to cross-check the count")
    args = parser.parse_args()
    if not os.path.isfile(args.database):
        cannot_measure(NAME, LIMIT_PCT, f"{args.database} does not exist")
    db = odb.read_db(odb.dbDatabase.create(), args.database)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        cannot_measure(NAME, LIMIT_PCT, f"{args.database} holds no block")
    block = db.getChip().getBlock()
    um2 = block.getDbUnitsPerMicron() ** 2

    cell_area = 0.0
    by_name = Counter()
    by_pad = Counter()
    by_master = Counter()
    hold_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_TYPES or master.getName().startswith(PHYSICAL_PREFIXES):
            continue
        area = master.getWidth() * master.getHeight() / um2
        cell_area += area
        named = bool(HOLD_NAME.search(inst.getName()))
        pad = bool(PAD_NAME.search(inst.getName()))
        delay = bool(DELAY_MASTER.match(master.getName()))
        if named or pad or delay:
            hold_area += area
            (by_name if named else by_pad if pad else by_master)[master.getName()] += 1
    if cell_area == 0.0:
        cannot_measure(NAME, LIMIT_PCT, f"{args.database} holds no standard cell")

    print(f"Hold buffers and delay cells of {args.database}")
    print("  identified by instance name hold<N> (repair_timing -hold), scan_hold_pad<N> (scan input"
          " padding) or by an HB delay cell")
    for label, counts in (("named hold<N>", by_name), ("named scan_hold_pad", by_pad),
                          ("HB cell, other name", by_master)):
        for master, count in sorted(counts.items()):
            print(f"  {label:20s} {master:24s} {count:6d}")
    print(f"  {'hold and delay area':20s} {hold_area:10.2f} um2")
    print(f"  {'standard-cell area':20s} {cell_area:10.2f} um2 (taps, fill and decap aside)")

    figure("hold_instances", sum(by_name.values()) + sum(by_pad.values()) + sum(by_master.values()), "-", "report")
    figure("hold_area_um2", hold_area, "-", "report")
    figure("cell_area_um2", cell_area, "-", "report")

    # Repair logs, when given, must account for every hold<N> buffer
    if args.repair_log:
        reported = 0
        for path in args.repair_log:
            if not os.path.isfile(path):
                cannot_measure(NAME, LIMIT_PCT, f"repair log {path} does not exist")
            with open(path, errors="replace") as handle:
                reported += sum(int(match.group(1)) for match in REPAIR_LINE.finditer(handle.read()))
        found = sum(by_name.values())
        print(f"  repair logs report {reported} hold buffer(s), {found} named in the database")
        if found > reported:
            cannot_measure(NAME, LIMIT_PCT, f"{found} hold<N> instances against {reported} reported by the "
                                            "repair, so the names are not known to identify them")
    else:
        print("  no repair log given, so the count is not cross-checked")

    share = 100.0 * hold_area / cell_area
    finish(NAME, share < LIMIT_PCT, share, LIMIT_PCT)


if __name__ == "__main__":
    main()
