# ============================================================================
# check_floorplan.py    Placed database against floorplan and scan targets
# ============================================================================

import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan  # noqa: E402

TARGET_UTILIZATION = 52.0
TARGET_ASPECT = 0.5
UTILIZATION_RANGE = (50.0, 70.0)
TOP_SIGNAL_LAYER = "M7"
SUPPLY_PIN_LAYER = "M9"
CHAINS = 16
CHAIN_BALANCE_PCT = 5.0


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

def read_make_settings(path):
    settings = {}
    pattern = re.compile(r"^(\w+)\s*[?:]?=\s*(.*)$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.split("#")[0].strip())
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


class Check:
    def __init__(self):
        self.misses = 0

    def item(self, name, faults, detail=""):
        if faults:
            self.misses += 1
            print(f"FAIL  {name}: {len(faults)} miss(es)")
            for fault in faults[:10]:
                print(f"        {fault}")
        else:
            print(f"pass  {name}{': ' + detail if detail else ''}")

    def not_checked(self, name, reason):
        print(f"----  {name}: not checked, {reason}")


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def routing_level(tech, name):
    layer = tech.findLayer(name)
    return layer.getRoutingLevel() if layer else None


# ----------------------------------------------------------------------------
# Items
# ----------------------------------------------------------------------------

def check_settings(check, make, layout, tech):
    faults = []
    if float(make.get("CORE_UTILIZATION", "nan")) != TARGET_UTILIZATION:
        faults.append(f"CORE_UTILIZATION is {make.get('CORE_UTILIZATION')}, target {TARGET_UTILIZATION}")
    if float(make.get("CORE_ASPECT", "nan")) != TARGET_ASPECT:
        faults.append(f"CORE_ASPECT is {make.get('CORE_ASPECT')}, target {TARGET_ASPECT}")
    signal = make.get("SIGNAL_LAYERS", "").split()
    top = routing_level(tech, TOP_SIGNAL_LAYER)
    if len(signal) != 2 or None in (routing_level(tech, name) for name in signal):
        faults.append(f"SIGNAL_LAYERS '{make.get('SIGNAL_LAYERS')}' is not a layer range")
    elif routing_level(tech, signal[1]) > top:
        faults.append(f"signals may route up to {signal[1]}, above {TOP_SIGNAL_LAYER}")
    if make.get("SUPPLY_LAYERS", "").split()[-1:] != [SUPPLY_PIN_LAYER]:
        faults.append(f"supply pins are not on {SUPPLY_PIN_LAYER}")
    pin_layers = layout["PIN_LAYERS_WE"] + layout["PIN_LAYERS_SN"]
    if any(routing_level(tech, name) > top for name in pin_layers):
        faults.append(f"a pin layer in {pin_layers} is above {TOP_SIGNAL_LAYER}")
    check.item("flow settings", faults, f"utilization {TARGET_UTILIZATION:.0f}%, aspect "
               f"{TARGET_ASPECT}, signals {'-'.join(signal)}, supply pins {SUPPLY_PIN_LAYER}")


def check_utilization(check, block):
    core = block.getCoreArea()
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += um(block, master.getWidth()) * um(block, master.getHeight())
    core_area = um(block, core.dx()) * um(block, core.dy())
    used = 100.0 * area / core_area
    aspect = core.dy() / core.dx()
    faults = []
    if not UTILIZATION_RANGE[0] <= used <= UTILIZATION_RANGE[1]:
        faults.append(f"utilization {used:.1f}% outside {UTILIZATION_RANGE[0]} to {UTILIZATION_RANGE[1]}%")
    if abs(aspect - TARGET_ASPECT) > 0.01:
        faults.append(f"core aspect {aspect:.3f}, target {TARGET_ASPECT}")
    check.item("utilization and outline", faults,
               f"{used:.1f}% of {um(block, core.dx()):.2f} x {um(block, core.dy()):.2f} um")


def check_macros(check, block, layout, macros):
    core = block.getCoreArea()
    faults = floorplan.macro_faults(block)
    per_row = len(macros) // 2
    if sorted(macros) != list(range(2 * per_row)) or per_row != layout["MACRO_COUNT"] // 2:
        faults.append(f"samples found: {sorted(macros)}")
        check.item("macro rows and orientation", faults)
        return
    for index, inst in macros.items():
        row, column = divmod(index, per_row)
        box = inst.getBBox()
        expected = "MY" if column % 2 == 0 else "R0"
        if inst.getOrient() != expected:
            faults.append(f"sample {index} is {inst.getOrient()}, expected {expected}")
        if row == 0 and box.yMin() != core.yMin():
            faults.append(f"sample {index} is not flush with the south core edge")
        if row == 1 and box.yMax() != core.yMax():
            faults.append(f"sample {index} is not flush with the north core edge")
        if column == 0 and box.xMin() != core.xMin():
            faults.append(f"sample {index} is not flush with the west core edge")
        if column == per_row - 1 and box.xMax() != core.xMax():
            faults.append(f"sample {index} is not flush with the east core edge")
        if column % 2 == 1 and column < per_row - 1:
            neighbour = macros[index + 1].getBBox()
            if neighbour.xMin() != box.xMax():
                faults.append(f"samples {index} and {index + 1} do not abut back to back")
        if column % 2 == 0:
            partner = macros[index + 1].getBBox()
            channel = um(block, partner.xMin() - box.xMax())
            if channel - 2 * layout["MACRO_HALO"] < layout["MIN_CHANNEL_ROW"]:
                faults.append(f"channel of samples {index} and {index + 1} is {channel:.2f} um")
        if column > 0 and macros[index - 1].getBBox().xMin() >= box.xMin():
            faults.append(f"sample {index} is not east of sample {index - 1}")
    check.item("macro rows and orientation", faults,
               f"{len(macros)} macros, MY and R0 pairs, flush with the core edges")


def check_placed(check, block):
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    check.item("every instance placed", [f"{name} is not placed" for name in unplaced],
               f"{len(block.getInsts())} instances")


def check_keepouts(check, block, layout, macros):
    faults = []
    halo = int(round(layout["MACRO_HALO"] * block.getDbUnitsPerMicron()))
    zones = []
    for index, inst in macros.items():
        box = inst.getBBox()
        given = inst.getHalo()
        if given is None or min(given.xMin(), given.yMin(), given.xMax(), given.yMax()) < halo:
            faults.append(f"sample {index} has no {layout['MACRO_HALO']} um halo")
        zones.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for x1, y1, x2, y2 in zones:
            if box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax():
                faults.append(f"{inst.getName()} lies in a macro keep-out")
                break
    shortest = min(um(block, row.getBBox().dx()) for row in block.getRows())
    if shortest < layout["MIN_CHANNEL_ROW"]:
        faults.append(f"shortest row is {shortest:.2f} um, under {layout['MIN_CHANNEL_ROW']} um")
    taps = [inst for inst in block.getInsts() if inst.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP")
            or inst.getMaster().getName() == layout["TAP_CELL"]]
    if not taps:
        faults.append("no tap cells")
    check.item("halos and keep-outs", faults,
               f"{layout['MACRO_HALO']} um halos, shortest row {shortest:.2f} um, {len(taps)} taps")


def check_pins(check, block, layout, macros):
    faults = []
    core = block.getCoreArea()
    die = block.getDieArea()
    per_row = len(macros) // 2
    band = (max(macros[i].getBBox().yMax() for i in range(per_row)),
            min(macros[i].getBBox().yMin() for i in range(per_row, 2 * per_row)))
    middle = []
    for column in (per_row // 2 - 2, per_row // 2):
        middle.append((macros[column].getBBox().xMax(), macros[column + 1].getBBox().xMin()))
    edges = {
        "west": (floorplan.WEST_PINS, layout["PIN_LAYERS_WE"]),
        "east": (floorplan.EAST_PINS, layout["PIN_LAYERS_WE"]),
        "south": (sum(floorplan.SOUTH_PINS, []), layout["PIN_LAYERS_SN"]),
        "north": (sum(floorplan.NORTH_PINS, []), layout["PIN_LAYERS_SN"]),
    }
    listed = set()
    for edge, (names, layers) in edges.items():
        for name in names:
            listed.add(name)
            bterm = floorplan.find_port(block, name)
            pins = bterm.getBPins() if bterm else []
            if not pins:
                faults.append(f"{name} has no pin")
                continue
            for pin in pins:
                for box in pin.getBoxes():
                    layer = box.getTechLayer().getName()
                    touches = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                               "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}
                    if not touches[edge]:
                        faults.append(f"{name} is not on the {edge} edge")
                    if layer not in layers:
                        faults.append(f"{name} is on {layer}, not {'/'.join(layers)}")
                    if edge in ("west", "east") and not band[0] <= (box.yMin() + box.yMax()) // 2 <= band[1]:
                        faults.append(f"{name} is not between the RAM rows")
                    if edge in ("south", "north") and not any(left <= (box.xMin() + box.xMax()) // 2 <= right
                                                              for left, right in middle):
                        faults.append(f"{name} is not in a middle channel")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in bterm.getBPins():
                if any(box.getTechLayer().getName() != SUPPLY_PIN_LAYER for box in pin.getBoxes()):
                    faults.append(f"supply pin of {bterm.getName()} off {SUPPLY_PIN_LAYER}")
        elif bterm.getName().replace("\\", "") not in listed:
            faults.append(f"port {bterm.getName()} is in no edge list")
    order = [floorplan.find_port(block, f"dac_code[{8 * sample}]") for sample in range(24)]
    heights = [pin.getBBox().yMin() for bterm in order if bterm for pin in bterm.getBPins()]
    if heights != sorted(heights):
        faults.append("dac_code is not in sample order from the south")
    check.item("pin sides and layers", faults, f"{len(listed)} ports, dac_code sample 0 southmost")


def check_signal_layers(check, block):
    tech = block.getTech()
    top = routing_level(tech, TOP_SIGNAL_LAYER)
    faults = []
    routed = 0
    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        routed += 1
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                faults.append(f"{net.getName()} has a wire on {layer.getName()}")
                break
    check.item("signal layers", faults,
               f"{routed} routed nets, none above {TOP_SIGNAL_LAYER}" if routed else "no signal wires yet")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

FOLLOW = re.compile(r"^(BUF|INV|HB|DLL|DHL)")


def chain_length(block, start_net, end_name, limit=200000):
    """Scan flops from a scan_in net to its scan_out port, or None if it breaks."""
    length = 0
    net = start_net
    seen = set()
    while length < limit:
        if any(bterm.getName().replace("\\", "") == end_name for bterm in net.getBTerms()):
            return length
        frontier = [net]
        found = None
        for _ in range(6):
            following = []
            for current in frontier:
                for iterm in current.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    inst = iterm.getInst()
                    if iterm.getMTerm().getName() == "SI" and inst.getId() not in seen:
                        found = inst
                        break
                    if FOLLOW.match(inst.getMaster().getName()) and inst.getId() not in seen:
                        seen.add(inst.getId())
                        for output in inst.getITerms():
                            if output.isOutputSignal() and output.getNet():
                                following.append(output.getNet())
                if found:
                    break
                if any(bterm.getName().replace("\\", "") == end_name for bterm in current.getBTerms()):
                    return length
            if found or not following:
                break
            frontier = following
        if found is None:
            return None
        seen.add(found.getId())
        length += 1
        outputs = [iterm.getNet() for iterm in found.getITerms()
                   if iterm.isOutputSignal() and iterm.getNet() is not None]
        if not outputs:
            return None
        net = outputs[0]
    return None


def check_chains(check, block):
    starts = []
    for chain in range(CHAINS):
        bterm = floorplan.find_port(block, f"scan_in[{chain}]")
        net = bterm.getNet() if bterm else None
        starts.append(net)
    stitched = [net for net in starts if net is not None
                and any(iterm.isInputSignal() for iterm in net.getITerms())]
    if not stitched:
        check.not_checked("scan chains", "no chain is stitched yet")
        return
    faults = []
    lengths = []
    for chain, net in enumerate(starts):
        length = chain_length(block, net, f"scan_out[{chain}]") if net else None
        if length is None:
            faults.append(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
        else:
            lengths.append(length)
    if lengths and len(lengths) == CHAINS:
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        if spread > CHAIN_BALANCE_PCT:
            faults.append(f"chains of {min(lengths)} to {max(lengths)} flops differ by {spread:.1f}%")
        detail = f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops ({spread:.1f}%)"
    else:
        detail = ""
    check.item("scan chains", faults, detail)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: openroad -python -exit flow/check_floorplan.py PLACED.odb")
    flow_dir = os.path.dirname(os.path.abspath(__file__))
    make = read_make_settings(os.path.join(flow_dir, "config.mk"))
    layout = floorplan.read_settings()
    db = odb.dbDatabase.create()
    db = odb.read_db(db, sys.argv[1])
    if db is None or db.getChip() is None:
        raise SystemExit(f"ERROR: cannot read {sys.argv[1]}")
    block = db.getChip().getBlock()
    macros = floorplan.sample_macros(block, make.get("MACRO_NAME", "fakeregfile_32x46"))

    check = Check()
    print(f"Floorplan and scan check of {sys.argv[1]}")
    check_settings(check, make, layout, block.getTech())
    check_utilization(check, block)
    check_macros(check, block, layout, macros)
    check_placed(check, block)
    check_keepouts(check, block, layout, macros)
    check_pins(check, block, layout, macros)
    check_signal_layers(check, block)
    check_chains(check, block)
    if check.misses:
        print(f"check_floorplan: {check.misses} item(s) missed")
        sys.exit(1)
    print("check_floorplan: all checked items met")


if __name__ == "__main__":
    main()
