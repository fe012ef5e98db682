# ============================================================================
# scan_stitch.py        Stitches the scan chains by placement
# ============================================================================

import fnmatch
import os
import sys

import odb
import openroad


LOCKUP_PREFIXES = ("scan_lockup_", "scan_branch_lockup_")


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        sys.exit(f"scan_stitch: setting {name} is not exported")
    return value


def fail(message):
    sys.exit(f"scan_stitch: {message}")


# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def buffered_from(net, port_name, depth=0):
    """True if the net is the port's, directly or through buffers only."""
    if net is None or depth > 32:
        return False
    source = driver(net)
    if isinstance(source, odb.dbBTerm):
        return source.getName() == port_name
    if source is None or not source.getInst().getMaster().getName().startswith("BUF"):
        return False
    return buffered_from(source.getInst().findITerm("A").getNet(), port_name, depth + 1)


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getNet() is not None]


class ClockTracer:
    """Finds the functional clock port and the clock gates above a clock pin."""

    def __init__(self, clock_ports):
        self.clock_ports = set(clock_ports)
        self.cache = {}

    def trace(self, net, depth=0):
        key = net.getName()
        if key in self.cache:
            return self.cache[key]
        if depth > 64:
            fail(f"clock path above {key} is deeper than 64 cells")
        source = driver(net)
        ports, gates = set(), ()
        if isinstance(source, odb.dbBTerm):
            if source.getName() in self.clock_ports:
                ports = {source.getName()}
        elif source is not None:
            inst = source.getInst()
            if inst.getMaster().getName().startswith("ICG"):
                clock_pin = inst.findITerm("CLK")
                ports, gates = self.trace(clock_pin.getNet(), depth + 1)
                gates = gates + (inst.getName(),)
            else:
                for iterm in signal_inputs(inst):
                    found, above = self.trace(iterm.getNet(), depth + 1)
                    ports |= found
                    gates = gates or above
        self.cache[key] = (ports, gates)
        return self.cache[key]


# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

def chain_sizes(total, count):
    return [(index + 1) * total // count - index * total // count for index in range(count)]


def build_chains(groups, count):
    """Cut the groups into chains of equal length, one horizontal band a chain.

    Groups follow each other along the chains, so a chain holds a band of one
    group or the last band of one and the first of the next. Every band runs
    west to east, from the scan inputs towards the scan outputs."""
    total = sum(len(group) for group in groups)
    sizes = chain_sizes(total, count)
    pieces = [[] for _ in groups]
    chain, room = 0, sizes[0]
    for index, group in enumerate(groups):
        left = len(group)
        while left:
            if room == 0:
                chain += 1
                room = sizes[chain]
            take = min(left, room)
            pieces[index].append((chain, take))
            left -= take
            room -= take
    chains = [[] for _ in range(count)]
    for index, group in enumerate(groups):
        ordered = sorted(group, key=lambda cell: (cell["y"], cell["x"]))
        start = 0
        for chain, take in pieces[index]:
            band = ordered[start:start + take]
            chains[chain].extend(sorted(band, key=lambda cell: (cell["x"], cell["y"])))
            start += take
    return chains


def main():
    if len(sys.argv) != 3:
        fail("usage: openroad -python -exit flow/scan_stitch.py IN.odb OUT.odb")
    in_db, out_db = sys.argv[1:]

    scan_enable = setting("SCAN_ENABLE")
    scan_in = setting("SCAN_IN")
    scan_out = setting("SCAN_OUT")
    chain_count = int(setting("SCAN_CHAINS"))
    balance_limit = float(setting("SCAN_BALANCE_PCT"))
    lockup_name = setting("SCAN_LOCKUP")
    clock_ports = setting("SCAN_CLOCKS").split()
    split_gated = set(setting("SCAN_SPLIT_GATED").split())
    sync_patterns = setting("SCAN_SYNC_FIRST").split()
    report_dir = setting("REPORT_DIR")
    threads = setting("NUM_THREADS")

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.evalTclString(f"set_thread_count {threads}")
    design.evalTclString(f"read_db {in_db}")
    block = openroad.get_db_block()
    db = block.getDataBase()

    lockup_master = db.findMaster(lockup_name)
    buffer_master = db.findMaster("BUFx2_ASAP7_75t_L")
    if lockup_master is None or buffer_master is None:
        fail(f"{lockup_name} or BUFx2_ASAP7_75t_L is not in the database")

    # ------------------------------------------------------------------------
    # Scan cells and their domains
    # ------------------------------------------------------------------------

    tracer = ClockTracer(clock_ports)
    cells = []
    sync_matches = {pattern: 0 for pattern in sync_patterns}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not master.startswith(("SDFH", "SDFL")):
            if master.startswith(("DFF", "DLL", "DHL")):
                fail(f"{inst.getName()} ({master}) is not a scan cell")
            continue
        if not buffered_from(inst.findITerm("SE").getNet(), scan_enable):
            fail(f"{inst.getName()} has SE off {scan_enable}")
        clock_net = inst.findITerm("CLK").getNet()
        ports, gates = tracer.trace(clock_net)
        if len(ports) != 1:
            fail(f"{inst.getName()} is clocked from {sorted(ports) or 'no port'}")
        port = next(iter(ports))
        if port in split_gated:
            domain = f"{port} gated ({', '.join(gates)})" if gates else f"{port} free"
        else:
            domain = port
        name = inst.getName()
        sync_first = False
        for pattern in sync_patterns:
            if fnmatch.fnmatchcase(name, pattern):
                sync_matches[pattern] += 1
                sync_first = True
        x, y = inst.getLocation()
        cells.append({
            "inst": inst, "name": name, "master": master,
            "edge": "fall" if master.startswith("SDFL") else "rise",
            "domain": domain, "port": port, "clock": clock_net, "x": x, "y": y,
            "sync_first": sync_first,
        })
    if not cells:
        fail("no scan cells found")
    unmatched = [pattern for pattern, count in sync_matches.items() if count == 0]
    if unmatched:
        fail("synchronizer patterns match nothing: " + " ".join(unmatched))

    # Falling-edge flops come first, so they head the chains that hold them, and the
    # rest of their domain follows them to save a lockup.
    falling = {cell["domain"] for cell in cells if cell["edge"] == "fall"}
    domains = sorted({(cell["domain"], cell["edge"]) for cell in cells},
                     key=lambda key: (key[0] not in falling, key[0], key[1] != "fall"))
    groups = [[cell for cell in cells if (cell["domain"], cell["edge"]) == key] for key in domains]
    chains = build_chains(groups, chain_count)

    # A chain must not end on a synchronizer's first stage, whose output the
    # crossing check would then see leave the domain.
    moved = 0
    for chain in chains:
        if chain[-1]["sync_first"]:
            moved += 1
            last = chain[-1]
            for index in range(len(chain) - 2, -1, -1):
                other = chain[index]
                if (not other["sync_first"] and other["domain"] == last["domain"]
                        and other["edge"] == last["edge"]):
                    chain[index], chain[-1] = last, other
                    break
            else:
                fail(f"chain ending on {last['name']} has no flop to swap it with")

    # ------------------------------------------------------------------------
    # Ports
    # ------------------------------------------------------------------------

    inputs, outputs = [], []
    for index in range(chain_count):
        for terms, prefix in ((inputs, scan_in), (outputs, scan_out)):
            bterm = block.findBTerm(f"{prefix}[{index}]")
            if bterm is None:
                fail(f"port {prefix}[{index}] is missing")
            terms.append(bterm)

    # Chains take the scan inputs in order of their first flop from south to
    # north, since the inputs stand on the west edge in that order.
    def port_y(bterm):
        box = bterm.getBBox()
        return box.yMin() if box is not None else 0
    inputs_by_y = sorted(range(chain_count), key=lambda index: port_y(inputs[index]))
    chains_by_y = sorted(chains, key=lambda chain: chain[0]["y"])
    chains = [None] * chain_count
    for index, chain in zip(inputs_by_y, chains_by_y):
        chains[index] = chain

    # ------------------------------------------------------------------------
    # Stitching
    # ------------------------------------------------------------------------

    def place_near(inst, x, y):
        inst.setLocation(x, y)
        inst.setPlacementStatus("PLACED")

    lockups = [0] * chain_count
    for index, chain in enumerate(chains):
        port_net = inputs[index].getNet()
        if port_net is None:
            port_net = odb.dbNet_create(block, inputs[index].getName())
            inputs[index].connect(port_net)
        feed = port_net
        previous = None
        for cell in chain:
            inst = cell["inst"]
            if previous is not None and previous["domain"] != cell["domain"]:
                lockups[index] += 1
                # Latches between the branches of one clock are named apart,
                # since only those between clocks carry a timing exception.
                kind = "scan_lockup" if previous["port"] != cell["port"] else "scan_branch_lockup"
                name = f"{kind}_{index}_{lockups[index]}"
                # The latch stands by the flop that it follows, among the
                # other sinks of its clock, so that the tree reaches it on a
                # short leaf. A latch by the next flop hung on a leaf up to
                # 100 um away (80 ps of clock slew in run record R13), and the
                # long hop now lies on the half-cycle path out of the latch.
                latch = odb.dbInst_create(block, lockup_master, name)
                place_near(latch, previous["x"], previous["y"])
                latch.findITerm("D").connect(feed)
                latch.findITerm("CLK").connect(previous["clock"])
                feed = odb.dbNet_create(block, f"{name}_q")
                latch.findITerm("Q").connect(feed)
            scan_pin = inst.findITerm("SI")
            scan_pin.disconnect()
            scan_pin.connect(feed)
            feed = inst.findITerm("QN").getNet()
            previous = cell

        # The scan output was tied low in the netlist, through a buffer or not.
        port = outputs[index]
        port_net = port.getNet()
        if port_net is None:
            port_net = odb.dbNet_create(block, port.getName())
            port.connect(port_net)
        net = port_net
        while (source := driver(net)) is not None:
            cell = source.getInst()
            kind = cell.getMaster().getName()
            if not kind.startswith(("TIELO", "BUF")):
                fail(f"{port.getName()} is driven by {cell.getName()} ({kind}) and not by a tie cell")
            source.disconnect()
            upstream = cell.findITerm("A").getNet() if kind.startswith("BUF") else None
            odb.dbInst_destroy(cell)
            if net != port_net and not list(net.getITerms()) and not list(net.getBTerms()):
                odb.dbNet_destroy(net)
            if upstream is None:
                break
            net = upstream
            if len([iterm for iterm in net.getITerms() if iterm.isInputSignal()]) > 0:
                break
        buffer = odb.dbInst_create(block, buffer_master, f"scan_out_buffer_{index}")
        place_near(buffer, previous["x"], previous["y"])
        buffer.findITerm("A").connect(feed)
        buffer.findITerm("Y").connect(port_net)

    # ------------------------------------------------------------------------
    # Trace back and check
    # ------------------------------------------------------------------------

    def stage_input(iterm):
        pin = iterm.getMTerm().getName()
        owner = iterm.getInst().getName()
        return (pin == "SI"
                or (pin == "D" and owner.startswith(LOCKUP_PREFIXES))
                or (pin == "A" and owner.startswith("scan_out_buffer_")))

    traced = []
    for index in range(chain_count):
        net = inputs[index].getNet()
        names = []
        while True:
            scan_loads = [iterm for iterm in net.getITerms() if stage_input(iterm)]
            if len(scan_loads) != 1:
                fail(f"chain {index} forks or stops at net {net.getName()}")
            inst = scan_loads[0].getInst()
            if inst.getName().startswith("scan_out_buffer_"):
                out_net = inst.findITerm("Y").getNet()
                if out_net is None or outputs[index] not in list(out_net.getBTerms()):
                    fail(f"chain {index} does not reach {outputs[index].getName()}")
                break
            if inst.getName().startswith(LOCKUP_PREFIXES):
                net = inst.findITerm("Q").getNet()
                continue
            names.append(inst.getName())
            net = inst.findITerm("QN").getNet()
            if len(names) > len(cells):
                fail(f"chain {index} loops")
        if names != [cell["name"] for cell in chains[index]]:
            fail(f"chain {index} traces differently from its plan")
        traced.append(names)

    units = block.getDbUnitsPerMicron()
    hops = [(abs(a["x"] - b["x"]) + abs(a["y"] - b["y"])) / units
            for chain in chains for a, b in zip(chain, chain[1:])]

    sizes = [len(chain) for chain in chains]
    balance = 100.0 * (max(sizes) - min(sizes)) / max(sizes)
    if balance > balance_limit:
        fail(f"chains differ by {balance:.1f}%, above {balance_limit}%")
    if sum(sizes) != len(cells):
        fail("not every scan cell is on a chain")
    for index, chain in enumerate(chains):
        falls = [position for position, cell in enumerate(chain) if cell["edge"] == "fall"]
        if falls and falls[-1] != len(falls) - 1:
            fail(f"chain {index} has a falling-edge flop after a rising-edge one")
        if chain[-1]["sync_first"]:
            fail(f"chain {index} ends on a synchronizer's first stage")

    # ------------------------------------------------------------------------
    # Legal placement
    # ------------------------------------------------------------------------

    design.evalTclString("detailed_placement")
    design.evalTclString("check_placement -verbose")
    design.evalTclString(f"write_db {out_db}")

    # ------------------------------------------------------------------------
    # Reports
    # ------------------------------------------------------------------------

    with open(os.path.join(report_dir, "scan_chains.tsv"), "w") as handle:
        handle.write("chain\tposition\tinstance\tcell\tdomain\tedge\n")
        for index, chain in enumerate(chains):
            for position, cell in enumerate(chain):
                handle.write(f"{index}\t{position}\t{cell['name']}\t{cell['master']}\t"
                             f"{cell['domain']}\t{cell['edge']}\n")

    lines = ["Scan stitch", ""]
    lines.append(f"{'Chain':<7}{'Flops':>7}{'Lockups':>9}  {'Head':<6}{'Domains'}")
    for index, chain in enumerate(chains):
        seen = []
        for cell in chain:
            if not seen or seen[-1] != cell["domain"]:
                seen.append(cell["domain"])
        lines.append(f"{index:<7}{len(chain):>7}{lockups[index]:>9}  {chain[0]['edge']:<6}{', '.join(seen)}")
    lines.append("")
    lines.append(f"{'scan cells':<28}{len(cells):>8}")
    lines.append(f"{'lockup latches':<28}{sum(lockups):>8}")
    lines.append(f"{'shortest chain':<28}{min(sizes):>8}")
    lines.append(f"{'longest chain':<28}{max(sizes):>8}")
    lines.append(f"{'balance %':<28}{balance:>8.2f}")
    lines.append(f"{'ends moved off synchronizers':<28}{moved:>8}")
    lines.append(f"{'hops between flops, um':<28}{sum(hops):>8.0f}")
    lines.append(f"{'longest hop, um':<28}{max(hops):>8.1f}")
    lines.append(f"{'hops over 50 um':<28}{sum(1 for hop in hops if hop > 50):>8}")
    for domain in sorted({cell["domain"] for cell in cells}):
        count = sum(1 for cell in cells if cell["domain"] == domain)
        lines.append(f"{'flops on ' + domain:<28}{count:>8}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(report_dir, "scan_stitch.rpt"), "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
