# ============================================================================
# floorplan.py          Core size, macro rows, pins and taps
# ============================================================================

import math
import os
import re

import odb
import openroad

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))


# ----------------------------------------------------------------------------
# Settings and units
# ----------------------------------------------------------------------------

def read_settings(path=os.path.join(FLOW_DIR, "layout_settings.tcl")):
    """Plain 'set NAME VALUE' lines; lines that use Tcl substitution are skipped."""
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if not match or "$" in match.group(2) or "[" in match.group(2):
                continue
            name, value = match.groups()
            if value.startswith("{"):
                settings[name] = value.strip("{}").split()
                continue
            try:
                settings[name] = float(value)
            except ValueError:
                settings[name] = value
    return settings


def require_env(name):
    value = os.environ.get(name, "").strip()
    if not value:
        raise SystemExit(f"ERROR: {name} is not set; run the stage through make")
    return value


def dbu(block, microns):
    return int(round(microns * block.getDbUnitsPerMicron()))


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


# ----------------------------------------------------------------------------
# Macro queries and legality
# ----------------------------------------------------------------------------

SAMPLE_INDEX = re.compile(r"g_sample\W*(\d+)\W")


def sample_macros(block, master_name):
    """Macros of the knot RAMs keyed by sample index, found by master."""
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != master_name:
            continue
        match = SAMPLE_INDEX.search(inst.getName())
        if match is None:
            raise SystemExit(f"ERROR: macro {inst.getName()} names no sample")
        index = int(match.group(1))
        if index in macros:
            raise SystemExit(f"ERROR: two macros for sample {index}")
        macros[index] = inst
    return macros


def macro_faults(block):
    """Overlap, off-grid, outside-core or unplaced macros."""
    faults = []
    grid = block.getTech().getManufacturingGrid() or 1
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        if not inst.isPlaced():
            faults.append(f"{name} is not placed")
        if box.xMin() % grid or box.yMin() % grid:
            faults.append(f"{name} is off the manufacturing grid")
        if (box.xMin() < core.xMin() or box.yMin() < core.yMin()
                or box.xMax() > core.xMax() or box.yMax() > core.yMax()):
            faults.append(f"{name} lies outside the core")
    for first in range(len(macros)):
        a = macros[first].getBBox()
        for second in range(first + 1, len(macros)):
            b = macros[second].getBBox()
            if (a.xMin() < b.xMax() and b.xMin() < a.xMax()
                    and a.yMin() < b.yMax() and b.yMin() < a.yMax()):
                faults.append(f"{macros[first].getName()} overlaps "
                              f"{macros[second].getName()}")
    return faults


# ----------------------------------------------------------------------------
# Pin lists by edge
# ----------------------------------------------------------------------------

def bus(name, width, first=0):
    return [f"{name}[{bit}]" for bit in range(first, width)]


WEST_PINS = (bus("scan_in", 8) + bus("sym_data", 24)
             + ["sym_valid", "sym_idle", "clk_core", "rst_core_n"]
             + bus("sym_data", 48, 24) + bus("scan_in", 16, 8))
EAST_PINS = (bus("scan_out", 8) + bus("dac_code", 96) + ["dac_valid"]
             + bus("dac_code", 192, 96) + bus("scan_out", 16, 8))
SOUTH_PINS = [
    bus("mon_code", 12) + ["mon_strobe", "clk_mon", "rst_mon_n"],
    bus("mon_temp", 10) + ["adc_trigger", "clk_shift", "scan_en", "scan_mode"],
]
NORTH_PINS = [
    bus("ring_in_data", 8) + ["ring_in_frame", "clk_ring", "rst_ring_n"],
    bus("ring_out_data", 8) + ["ring_out_frame"],
]


def find_port(block, name):
    """Bus bits may be stored as escaped names by some netlist writers."""
    return block.findBTerm(name) or block.findBTerm(name.replace("[", "\\[").replace("]", "\\]"))


def track_positions(block, layer):
    grid = block.findTrackGrid(layer)
    if grid is None:
        raise SystemExit(f"ERROR: no tracks on {layer.getName()}")
    if layer.getDirection() == "HORIZONTAL":
        return sorted(grid.getGridY())
    return sorted(grid.getGridX())


def strap_bands(block, settings):
    """Intervals across each pin layer that its power straps will cover."""
    core = block.getCoreArea()
    bands = {}
    for name in ("M5", "M6", "M7"):
        layer = block.getTech().findLayer(name)
        pitch = dbu(block, settings[f"{name}_STRAP_PITCH"])
        reach = dbu(block, settings[f"{name}_STRAP_WIDTH"]) // 2 + layer.getSpacing() + layer.getWidth() // 2
        if layer.getDirection() == "HORIZONTAL":
            start, end = core.yMin(), core.yMax()
        else:
            start, end = core.xMin(), core.xMax()
        centre = start + pitch // 4
        bands[name] = []
        while centre < end:
            bands[name].append((centre - reach, centre + reach))
            centre += pitch // 2
    return bands


def place_pin_row(block, names, layers, low, high, edge, depth, bands):
    """Spread pins evenly over [low, high], alternating layers, on free tracks."""
    die = block.getDieArea()
    step = (high - low) / len(names)
    used = set()
    for position, name in enumerate(names):
        bterm = find_port(block, name)
        if bterm is None:
            raise SystemExit(f"ERROR: port {name} not found")
        layer = layers[position % len(layers)]
        wanted = low + (position + 0.5) * step
        blocked = bands.get(layer.getName(), [])
        tracks = [t for t in track_positions(block, layer) if low <= t <= high
                  and (layer.getName(), t) not in used
                  and not any(start <= t <= end for start, end in blocked)]
        if not tracks:
            raise SystemExit(f"ERROR: no free {layer.getName()} track for {name}")
        track = min(tracks, key=lambda t: abs(t - wanted))
        used.add((layer.getName(), track))
        half = layer.getWidth() // 2
        if edge == "west":
            box = (die.xMin(), track - half, die.xMin() + depth, track + half)
        elif edge == "east":
            box = (die.xMax() - depth, track - half, die.xMax(), track + half)
        elif edge == "south":
            box = (track - half, die.yMin(), track + half, die.yMin() + depth)
        else:
            box = (track - half, die.yMax() - depth, track + half, die.yMax())
        for old in bterm.getBPins():
            odb.dbBPin_destroy(old)
        pin = odb.dbBPin_create(bterm)
        odb.dbBox_create(pin, layer, *box)
        pin.setPlacementStatus("FIRM")


# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

def main():
    settings = read_settings()
    odb_in = require_env("IN_DB")
    odb_out = require_env("OUT_DB")
    reports = require_env("REPORT_DIR")
    os.makedirs(reports, exist_ok=True)

    # The Tech object must outlive the Design, or readDb crashes.
    tech_handle = openroad.Tech()
    design = openroad.Design(tech_handle)
    design.readDb(odb_in)
    block = design.getBlock()
    tech = block.getTech()
    lines = []

    def note(text):
        print(text)
        lines.append(text)

    # Areas from the netlist
    master_name = require_env("MACRO_NAME")
    macros = sample_macros(block, master_name)
    count = int(settings["MACRO_COUNT"])
    if sorted(macros) != list(range(count)):
        raise SystemExit(f"ERROR: expected samples 0 to {count - 1}, found {sorted(macros)}")
    macro_master = macros[0].getMaster()
    macro_width = microns(block, macro_master.getWidth())
    macro_height = microns(block, macro_master.getHeight())
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            cell_area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    macro_area = count * macro_width * macro_height

    # Core size
    utilization = float(require_env("CORE_UTILIZATION")) / 100
    aspect = float(require_env("CORE_ASPECT"))
    halo = settings["MACRO_HALO"]
    step = settings["CORE_STEP"]
    margin = settings["CORE_MARGIN"]
    per_row = count // 2
    pairs = per_row // 2
    core_area = (cell_area + macro_area) / utilization
    core_height = snap_up(math.sqrt(core_area * aspect), step)
    core_width = core_height / aspect
    channel = (core_width - per_row * macro_width) / pairs
    while channel - 2 * halo < settings["MIN_CHANNEL_ROW"]:
        core_height += step
        core_width = core_height / aspect
        channel = (core_width - per_row * macro_width) / pairs
        note(f"NOTE: core raised to {core_height:.2f} um high for channel rows")
    die_width = core_width + 2 * margin
    die_height = core_height + 2 * margin

    note("Floorplan of txlin")
    note(f"  standard-cell area      {cell_area:10.1f} um2")
    note(f"  macro area              {macro_area:10.1f} um2  ({count} x {macro_width:.2f} x {macro_height:.2f})")
    note(f"  core at {utilization:.0%}              {core_area:10.1f} um2 needed")
    note(f"  core                    {core_width:10.2f} x {core_height:.2f} um")
    note(f"  die                     {die_width:10.2f} x {die_height:.2f} um")
    note(f"  channel                 {channel:10.2f} um")
    note(f"  channel row             {channel - 2 * halo:10.2f} um after {halo:.1f} um halos")
    note(f"  full row                {core_width:10.2f} um")
    note(f"  band between RAM rows   {core_height - 2 * macro_height:10.2f} um")

    design.evalTclString(
        f"initialize_floorplan -die_area {{0 0 {die_width} {die_height}}}"
        f" -core_area {{{margin} {margin} {margin + core_width} {margin + core_height}}}"
        f" -site {settings['PLACE_SITE']}")
    design.evalTclString(f"source {require_env('PLATFORM_DIR')}/openRoad/make_tracks.tcl")
    core = block.getCoreArea()

    # Knot RAM rows: six facing pairs per row, pin edges on the channels
    mw = dbu(block, macro_width)
    mh = dbu(block, macro_height)
    channel_dbu = (core.dx() - per_row * mw) // pairs
    pair_pitch = 2 * mw + channel_dbu
    channels = []
    for index, inst in sorted(macros.items()):
        row, column = divmod(index, per_row)
        pair, side = divmod(column, 2)
        x = core.xMin() + pair * pair_pitch + side * (mw + channel_dbu)
        if pair == pairs - 1 and side == 1:
            x = core.xMax() - mw
        y = core.yMin() if row == 0 else core.yMax() - mh
        inst.setOrient("MY" if side == 0 else "R0")
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        if inst.getHalo() is None:
            odb.dbBox_create(inst, *([dbu(block, halo)] * 4))
        if row == 0 and side == 0:
            channels.append((x + mw, x + mw + channel_dbu))
    faults = macro_faults(block)
    if faults:
        raise SystemExit("ERROR: " + "; ".join(faults))

    note("")
    note("  sample  orient  x (um)    y (um)   instance")
    for index, inst in sorted(macros.items()):
        box = inst.getBBox()
        note(f"  {index:6d}  {inst.getOrient():6s}  {microns(block, box.xMin()):8.3f}"
             f"  {microns(block, box.yMin()):8.3f}  {inst.getName()}")

    # Pins
    halo_dbu = dbu(block, halo)
    depth = dbu(block, settings["PIN_DEPTH"])
    we_layers = [tech.findLayer(name) for name in settings["PIN_LAYERS_WE"]]
    sn_layers = [tech.findLayer(name) for name in settings["PIN_LAYERS_SN"]]
    band_low = core.yMin() + mh + halo_dbu
    band_high = core.yMax() - mh - halo_dbu
    bands = strap_bands(block, settings)
    place_pin_row(block, WEST_PINS, we_layers, band_low, band_high, "west", depth, bands)
    place_pin_row(block, EAST_PINS, we_layers, band_low, band_high, "east", depth, bands)
    middle = [channels[pairs // 2 - 1], channels[pairs // 2]]
    for names, (left, right) in zip(SOUTH_PINS, middle):
        place_pin_row(block, names, sn_layers, left + halo_dbu, right - halo_dbu, "south", depth, bands)
    for names, (left, right) in zip(NORTH_PINS, middle):
        place_pin_row(block, names, sn_layers, left + halo_dbu, right - halo_dbu, "north", depth, bands)
    unplaced = [bterm.getName() for bterm in block.getBTerms()
                if bterm.getSigType() not in ("POWER", "GROUND") and not bterm.getBPins()]
    if unplaced:
        raise SystemExit(f"ERROR: ports without a pin: {' '.join(unplaced)}")

    note("")
    note("  edge   pins  layers  window (um)")
    note(f"  west   {len(WEST_PINS):4d}  {'/'.join(settings['PIN_LAYERS_WE'])}   "
         f"{microns(block, band_low):.2f} to {microns(block, band_high):.2f}")
    note(f"  east   {len(EAST_PINS):4d}  {'/'.join(settings['PIN_LAYERS_WE'])}   "
         f"{microns(block, band_low):.2f} to {microns(block, band_high):.2f}")
    for edge, groups in (("south", SOUTH_PINS), ("north", NORTH_PINS)):
        spans = ", ".join(f"{microns(block, left + halo_dbu):.2f} to {microns(block, right - halo_dbu):.2f}"
                          for left, right in middle)
        note(f"  {edge:5s}  {sum(map(len, groups)):4d}  {'/'.join(settings['PIN_LAYERS_SN'])}   {spans}")

    # Rows cut at the halos, then taps
    tap = settings["TAP_CELL"]
    design.evalTclString(
        f"tapcell -distance {settings['TAP_DISTANCE']} -tapcell_master {tap}"
        f" -endcap_master {tap} -halo_width_x {halo} -halo_width_y {halo}")
    row_lengths = [microns(block, row.getBBox().dx()) for row in block.getRows()]
    shortest = min(row_lengths)
    taps = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == tap)
    tap_master = block.getDb().findMaster(tap)
    tap_area = taps * microns(block, tap_master.getWidth()) * microns(block, tap_master.getHeight())
    used = (cell_area + tap_area + macro_area) / (core_width * core_height)
    note("")
    note(f"  rows                    {len(row_lengths):10d}")
    note(f"  shortest row            {shortest:10.2f} um")
    note(f"  taps and end caps       {taps:10d}")
    note(f"  utilization with taps   {used:10.1%}")
    if shortest < settings["MIN_CHANNEL_ROW"]:
        raise SystemExit(f"ERROR: a row of {shortest:.2f} um is shorter than "
                         f"{settings['MIN_CHANNEL_ROW']} um")

    with open(os.path.join(reports, "1_floorplan.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    design.writeDb(odb_out)


if __name__ == "__main__":
    main()
