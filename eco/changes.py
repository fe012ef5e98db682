# ============================================================================
# changes.py            Changed nets and endpoints of a patched database
# ============================================================================

import json
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from script import read_block, setting  # noqa: E402


START_DB   = setting("START_DB")
IN_DB      = setting("IN_DB")
NETS_OUT   = setting("NETS_OUT")
PINS_OUT   = setting("PINS_OUT")
DEPTH      = 64


def pins(net):
    names = {f"{t.getInst().getName()}/{t.getMTerm().getName()}" for t in net.getITerms()}
    names |= {f"PIN/{b.getName()}" for b in net.getBTerms()}
    return names


start_db, start = read_block(START_DB)
patched_db, block = read_block(IN_DB)

before = {net.getName(): pins(net) for net in start.getNets() if not net.isSpecial()}
changed = []
for net in block.getNets():
    if net.isSpecial():
        continue
    name = net.getName()
    if name not in before or before[name] != pins(net):
        changed.append(net)
gone = sorted(set(before) - {net.getName() for net in block.getNets()})

# Endpoints: data, scan and enable pins of registers reached from a changed
# net through logic, and every data pin of a register whose clock net changed
sequential = ("SDF", "DFF", "DLL", "ICG")
endpoints = set()
seen = set()
work = [(net, 0) for net in changed]
while work:
    net, depth = work.pop()
    if net.getId() in seen or depth > DEPTH:
        continue
    seen.add(net.getId())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.getName().startswith(sequential) or master.isBlock():
            pin = iterm.getMTerm().getName()
            if pin in ("CLK", "clk") or master.isBlock():
                if pin == "CLK":
                    for other in inst.getITerms():
                        if other.isInputSignal() and other.getMTerm().getName() != "CLK":
                            endpoints.add(f"{inst.getName()}/{other.getMTerm().getName()}")
                continue
            endpoints.add(f"{inst.getName()}/{pin}")
            continue
        for out in inst.getITerms():
            if out.isOutputSignal() and out.getNet() is not None:
                work.append((out.getNet(), depth + 1))

with open(NETS_OUT, "w") as handle:
    handle.write("\n".join(sorted(net.getName() for net in changed)) + "\n")
gone_cells = sorted({inst.getName() for inst in start.getInsts()} - {inst.getName() for inst in block.getInsts()})
with open(NETS_OUT + ".removed", "w") as handle:
    handle.write("".join(f"{name}\n" for name in gone + gone_cells))
with open(PINS_OUT, "w") as handle:
    handle.write("\n".join(sorted(endpoints)) + "\n")
print(f"changes: {len(changed)} nets changed or new, {len(gone)} removed, {len(endpoints)} endpoints behind them")
