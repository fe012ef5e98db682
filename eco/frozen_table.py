# ============================================================================
# frozen_table.py       Frozen table of the ECO's sign-off configuration
# ============================================================================

import json
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from script import read_block, setting  # noqa: E402


start_path = setting("START_DB")
_, start = read_block(start_path)
_, block = read_block(setting("IN_DB"))
report = json.load(open(setting("ECO_REPORT")))
changed = set(open(setting("CHANGED_NETS")).read().split())

# Every wire of an unchanged net must be the start's: both databases are
# written as DEF and each net's entry compared as text.
def net_entries(db_block, path):
    odb.write_def(db_block, path)
    entries = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                break
        name, lines = None, []
        for line in handle:
            if line.startswith("END NETS"):
                break
            if line.startswith("    - "):
                name, lines = line.split()[1], []
            lines.append(line)
            if line.rstrip().endswith(";") and name is not None:
                entries[name] = "".join(lines)
                name = None
    return entries


work = setting("ECO_WORK")
before = net_entries(start, os.path.join(work, "start.def"))
after = net_entries(block, os.path.join(work, "routed.def"))
moved = [name for name, text in before.items()
         if name not in changed and name in after and after[name] != text]
lost = [name for name in before if name not in after and name not in changed
        and name not in set(report["removed_nets"])]
if moved or lost:
    sys.exit(f"frozen_table: {len(moved)} unchanged nets have other wires and {len(lost)} are missing, "
             f"first {(moved + lost)[0]}")

start_cells = {inst.getName() for inst in start.getInsts()}
cells = {inst.getName() for inst in block.getInsts()}
added = sorted(cells - start_cells)
removed = sorted(start_cells - cells)
swept = sorted(set(report["removed_cells"]))
fillers = sorted(set(report["removed_fillers"]))
unexplained = sorted(set(removed) - set(swept) - set(fillers))
if unexplained:
    sys.exit(f"frozen_table: {len(unexplained)} start cells removed without a reason, first {unexplained[0]}")


# Brackets and their escapes become wildcards, so that a name matches
# whether it is printed with escapes or without, and is not read as a
# character class.
def toml_list(names):
    patterns = sorted({re.sub(r"[\\\[\]]+", "*", name) for name in names})
    return "\n".join(f"    '{pattern}'," for pattern in patterns)


new_registers = sorted(report["new_registers"])
patch_cells = sorted(set(added) - {c for c in added if c.startswith("ECO1_FILL_")} - set(new_registers))
# The frozen check counts, among the kept items, the swept gates (start
# cells removed) and the new registers (clock sinks added). An exception
# must match one of its changes, so only those two groups are listed. New
# gates, hold buffers and filler are not start cells and need no entry.
text = f'''# ============================================================================
# txlin_eco1_frozen.toml  Frozen table of release 1.1 (generated)
# ============================================================================

# Written by eco/frozen_table.py from the patch of the eco1 stage, which
# fails when this file differs from the one it writes.

[frozen]
start  = "{start_path}"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.1 adds the held slope registers as clock sinks on the nearest clk_ring leaf and sweeps the gates of the old cones that the patch leaves without a load"
except = [
    # New held slope registers, scan flops on the nearest clk_ring leaf
{toml_list(new_registers)}
    # Gates of the old cones without a load after the patch, swept
{toml_list(swept)}
]
'''
with open(setting("OUT_TOML"), "w") as handle:
    handle.write(text)
print(f"frozen_table: {len(added)} cells added, {len(removed)} removed ({len(swept)} swept, {len(fillers)} fillers), "
      f"no unchanged net moved")
