# ============================================================================
# scan_swap.py          Replaces every flop by its scan twin
# ============================================================================

import os
import re
import sys

import odb

TWIN_RE = re.compile(r"^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$")


def scan_twin(db, master_name):
    match = TWIN_RE.match(master_name)
    if match is None:
        return None
    edge, drive, flavour = match.groups()
    kind = "SDFH" if edge == "H" else "SDFL"
    twin = db.findMaster(f"{kind}x{drive}_ASAP7_75t_{flavour}")
    if twin is None:
        raise RuntimeError(f"scan_swap: no scan twin for {master_name}")
    return twin


def swap_flops(block, scan_enable="scan_en", report=None):
    """Swap DFFHQN and DFFLQN for SDFH and SDFL in place.

    SE goes to the scan enable port's net. SI is looped back to the flop's own
    QN until the chains are stitched after global placement, so the open input
    adds no net that would pull the placement."""
    db = block.getDataBase()

    enable_port = block.findBTerm(scan_enable)
    if enable_port is None or enable_port.getNet() is None:
        raise RuntimeError(f"scan_swap: port {scan_enable} is missing or unconnected")
    enable_net = enable_port.getNet()

    swapped = {}
    refused = set()
    for inst in list(block.getInsts()):
        master = inst.getMaster()
        name = master.getName()
        if not name.startswith(("DFF", "SDF")):
            continue
        if name.startswith("SDF"):
            continue
        twin = scan_twin(db, name)
        if twin is None:
            refused.add(name)
            continue

        connections = {}
        for iterm in inst.getITerms():
            if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"):
                connections[iterm.getMTerm().getName()] = iterm.getNet()
        if set(connections) - {"CLK", "D", "QN"}:
            raise RuntimeError(f"scan_swap: {inst.getName()} has unexpected pins {sorted(connections)}")
        if "QN" not in connections:
            raise RuntimeError(f"scan_swap: {inst.getName()} drives nothing")

        inst_name = inst.getName()
        location = inst.getLocation()
        orient = inst.getOrient()
        status = inst.getPlacementStatus()
        odb.dbInst_destroy(inst)

        scan = odb.dbInst_create(block, twin, inst_name)
        scan.setLocation(*location)
        scan.setOrient(orient)
        scan.setPlacementStatus(status)
        for pin, net in connections.items():
            scan.findITerm(pin).connect(net)
        scan.findITerm("SE").connect(enable_net)
        scan.findITerm("SI").connect(connections["QN"])
        swapped[twin.getName()] = swapped.get(twin.getName(), 0) + 1

    if refused:
        raise RuntimeError("scan_swap: flops without a scan twin: " + " ".join(sorted(refused)))
    if not swapped:
        raise RuntimeError("scan_swap: no flop found to swap")

    lines = ["Scan swap", "", f"{'Cell':<24}{'Count':>8}"]
    for name in sorted(swapped):
        lines.append(f"{name:<24}{swapped[name]:>8}")
    lines.append(f"{'total':<24}{sum(swapped.values()):>8}")
    text = "\n".join(lines) + "\n"
    if report:
        with open(report, "w") as handle:
            handle.write(text)
    print(text, end="")
    return swapped


def main():
    if len(sys.argv) == 3:
        odb_in, odb_out = sys.argv[1:]
    elif len(sys.argv) == 1 and os.environ.get("ODB_IN") and os.environ.get("ODB_OUT"):
        odb_in, odb_out = os.environ["ODB_IN"], os.environ["ODB_OUT"]
    else:
        sys.exit("usage: openroad -python -exit flow/scan_swap.py IN.odb OUT.odb (or ODB_IN and ODB_OUT)")
    db = odb.dbDatabase.create()
    db = odb.read_db(db, odb_in)
    if db is None or db.getChip() is None:
        sys.exit(f"scan_swap: cannot read {odb_in}")
    report_dir = os.environ.get("REPORTS") or os.environ.get("REPORT_DIR") or "."
    swap_flops(db.getChip().getBlock(), os.environ.get("SCAN_ENABLE", "scan_en"),
               os.path.join(report_dir, "scan_swap.rpt"))
    if not odb.write_db(db, odb_out):
        sys.exit(f"scan_swap: cannot write {odb_out}")


if __name__ == "__main__":
    main()
