# ============================================================================
# cone_copy.py          Functional patch of a routed database
# ============================================================================

import itertools
import json
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from script import fail, setting  # noqa: E402
from netlist import CellFunctions, Netlist, Prover, Simulator, unescape  # noqa: E402


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


PATTERNS   = 65536
SEED       = 11
LEAST_ONES = 64
SCAN_PINS  = ("SI", "SE")

in_db       = setting("IN_DB")
out_db      = setting("OUT_DB")
eco_netlist = setting("ECO_NETLIST")
scope       = setting("ECO_SCOPE")
prefix      = setting("ECO_PREFIX")
report_path = setting("ECO_REPORT")
libraries   = setting("ECO_LIBS").split()

functions = CellFunctions(libraries)

# ----------------------------------------------------------------------------
# Both netlists
# ----------------------------------------------------------------------------

db = odb.dbDatabase.create()
odb.read_db(db, in_db)
block = db.getChip().getBlock()

old = Netlist()
db_inst = {}
db_net = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None:
        continue
    name = unescape(net.getName())
    db_net[name] = net
    if bterm.getIoType() == "INPUT":
        old.inputs.add(unescape(bterm.getName()))
        old.driver[name] = ("port", unescape(bterm.getName()))
for inst in block.getInsts():
    connections = {}
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getSigType() in ("POWER", "GROUND"):
            continue
        connections[iterm.getMTerm().getName()] = unescape(net.getName())
        db_net[unescape(net.getName())] = net
    name = unescape(inst.getName())
    db_inst[name] = inst
    if connections:
        old.add_cell(name, inst.getMaster().getName(), connections, functions)

new = Netlist.read_verilog(eco_netlist, functions)
print(f"cone_copy: database {len(old.cells)} cells, patched netlist {len(new.cells)} cells")

old_sim = Simulator(old, functions, PATTERNS, SEED)
new_sim = Simulator(new, functions, PATTERNS, SEED)

# ----------------------------------------------------------------------------
# Registers whose next state differs
# ----------------------------------------------------------------------------

def registers(netlist):
    return {name for name, (master, _) in netlist.cells.items()
            if master in functions.sequential and "D" in netlist.cells[name][1]}


old_registers = registers(old)
new_registers = registers(new)
lost = sorted(name for name in old_registers - new_registers
              if not old.cells[name][0].startswith("DLL"))
added = sorted(new_registers - old_registers)

# Registers that synthesis left unnamed get new numbers in each run. They
# are paired by trying each order until every pair has the same next state.
unnamed_old = [name for name in lost if name.startswith("_")]
unnamed_new = [name for name in added if name.startswith("_")]
if len(unnamed_old) != len(unnamed_new) or len(unnamed_old) > 6:
    fail(f"{len(unnamed_old)} unnamed registers in the database, {len(unnamed_new)} in the patched netlist")
if unnamed_old:
    for order in itertools.permutations(unnamed_old):
        new_sim.alias = dict(zip(unnamed_new, order))
        new_sim.values = {}
        if all(new_sim.value(new.cells[n][1]["D"]) == old_sim.value(old.cells[o][1]["D"])
               for n, o in new_sim.alias.items()):
            break
    else:
        fail(f"no pairing of the unnamed registers {unnamed_old} and {unnamed_new}")
    new_sim.values = {}
    print(f"cone_copy: unnamed registers paired: {new_sim.alias}")
    lost = [name for name in lost if name not in unnamed_old]
    added = [name for name in added if name not in unnamed_new]
if lost:
    fail(f"{len(lost)} registers of the database are not in the patched netlist, first {lost[0]}")
renamed = {new_name: old_name for new_name, old_name in new_sim.alias.items()}
outside = [name for name in added if not name.startswith(scope)]
if outside:
    fail(f"new register {outside[0]} lies outside {scope}")

changed = []
for name in sorted(new_registers & old_registers) + sorted(renamed):
    old_name = renamed.get(name, name)
    if new_sim.value(new.cells[name][1]["D"]) != old_sim.value(old.cells[old_name][1]["D"]):
        changed.append(name)
outside = [name for name in changed if not name.startswith(scope)]
if outside:
    fail(f"register {outside[0]} outside {scope} has a new next-state function")

# The registers of the scope are compared again by proof, since a random
# vector rarely meets a full address decode.
prover = Prover(functions, {"new": (new, new_sim.alias), "old": (old, {})})
in_scope = [name for name in sorted(new_registers & old_registers) + sorted(renamed) if name.startswith(scope)]
equal = prover.prove([("new", new.cells[name][1]["D"], "old", old.cells[renamed.get(name, name)][1]["D"])
                      for name in in_scope])
proved_changed = [name for name, same in zip(in_scope, equal) if not same]
if sorted(proved_changed) != sorted(changed):
    fail(f"proof and simulation disagree on the changed registers: {sorted(proved_changed)} and {sorted(changed)}")
print(f"cone_copy: {len(in_scope)} registers of {scope} compared by proof, {len(proved_changed)} changed")
print(f"cone_copy: {len(new_registers & old_registers)} registers compared, "
      f"{len(changed)} changed, {len(added)} new")
if not changed and not added:
    fail("the patched netlist changes no register")

# ----------------------------------------------------------------------------
# Nets of the database that the patch can reuse
# ----------------------------------------------------------------------------

# Every net evaluated above, indexed by value. A vector with few ones or few
# zeros is not unique enough to stand for a function, so such nets are not
# reused and their gates are copied.
scope_cells = {name for name in old.cells if name.startswith(scope)}
pool = {}
for net, value in old_sim.values.items():
    if old_sim.degenerate(value, LEAST_ONES) or net not in db_net:
        continue
    source = old.driver.get(net)
    local = source is not None and source[0] in scope_cells
    if value not in pool or (local and not pool[value][1]):
        pool[value] = (net, local)

# ----------------------------------------------------------------------------
# Cone copy
# ----------------------------------------------------------------------------

mapping = {}
copied = []
register_outputs = {}
for name in added:
    master, connections = new.cells[name]
    for pin, net in connections.items():
        if functions.is_output(master, pin):
            register_outputs[net] = (name, pin)


def resolve(net):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in mapping:
            stack.pop()
            continue
        source = new.driver.get(current)
        if source is None:
            fail(f"net {current} of the patched netlist has no driver")
        cell, pin = source
        if cell == "port":
            mapping[current] = ("old", unescape(block.findBTerm(escape(pin)).getNet().getName())
                                if block.findBTerm(escape(pin)) else fail(f"no port {pin}"))
            stack.pop()
            continue
        if current in register_outputs:
            mapping[current] = ("new", current)
            stack.pop()
            continue
        master, connections = new.cells[cell]
        if not functions.combinational(master):
            cell = renamed.get(cell, cell)
            if cell not in old.cells or pin not in old.cells[cell][1]:
                fail(f"leaf {cell}/{pin} of the patched netlist is not in the database")
            mapping[current] = ("old", old.cells[cell][1][pin])
            stack.pop()
            continue
        value = new_sim.value(current)
        if current not in refuted and not new_sim.degenerate(value, LEAST_ONES) and value in pool:
            mapping[current] = ("old", pool[value][0])
            stack.pop()
            continue
        pending = [n for p, n in connections.items()
                   if p in functions.inputs[master] and n not in mapping]
        if pending:
            stack.extend(pending)
            continue
        mapping[current] = ("new", current)
        copied.append(cell)
        stack.pop()


# Every reuse is proved. A net whose match fails is copied, and the cone is
# walked again.
refuted = set()
while True:
    mapping = {}
    copied = []
    roots = {}
    for name in changed + added:
        d_net = new.cells[name][1]["D"]
        resolve(d_net)
        roots[name] = d_net
    matches = [(net, target[1]) for net, target in mapping.items()
               if target[0] == "old" and functions.combinational(new.cells[new.driver[net][0]][0])
               if new.driver[net][0] != "port"]
    proved = prover.prove([("new", net, "old", old_net) for net, old_net in matches])
    failed = [net for (net, _), same in zip(matches, proved) if not same]
    if not failed:
        break
    refuted.update(failed)
    print(f"cone_copy: {len(failed)} matches refuted by proof, cone walked again")
print(f"cone_copy: {len(matches)} reused nets proved equal")

# ----------------------------------------------------------------------------
# Edit the database
# ----------------------------------------------------------------------------

created_nets = {}


def database_net(key):
    kind, name = mapping[key] if isinstance(key, str) else key
    if kind == "old":
        return db_net[name]
    if name not in created_nets:
        net = odb.dbNet_create(block, f"{prefix}{name.strip('_')}")
        if net is None:
            fail(f"cannot create net for {name}")
        created_nets[name] = net
    return created_nets[name]


vdd = block.findNet("VDD")
vss = block.findNet("VSS")


def connect_supply(inst):
    for pin, net in (("VDD", vdd), ("VSS", vss)):
        if net is not None:
            inst.findITerm(pin).connect(net)

added_cells = []
for index, cell in enumerate(sorted(set(copied))):
    master_name, connections = new.cells[cell]
    master = db.findMaster(master_name)
    if master is None:
        fail(f"no master {master_name}")
    inst = odb.dbInst_create(block, master, f"{prefix}{cell.strip('_')}")
    for pin, net in connections.items():
        iterm = inst.findITerm(pin)
        if functions.is_output(master_name, pin):
            iterm.connect(database_net(("new", net)))
        else:
            iterm.connect(database_net(net))
    connect_supply(inst)
    added_cells.append(inst.getName())

twin_of = {"DFFHQNx1_ASAP7_75t_L": "SDFHx1_ASAP7_75t_L"}
new_registers_db = []
for name in added:
    master_name, connections = new.cells[name]
    master = db.findMaster(twin_of.get(master_name, ""))
    if master is None:
        fail(f"no scan twin for {master_name} of {name}")
    inst = odb.dbInst_create(block, master, escape(name))
    inst.findITerm("D").connect(database_net(connections["D"]))
    inst.findITerm("QN").connect(database_net(("new", connections["QN"])))
    connect_supply(inst)
    new_registers_db.append(inst.getName())
    added_cells.append(inst.getName())

old_d_nets = []
for name in changed:
    inst = db_inst[renamed.get(name, name)]
    d_pin = inst.findITerm("D")
    old_d_nets.append(d_pin.getNet())
    d_pin.disconnect()
    d_pin.connect(database_net(roots[name]))

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

def has_loads(net):
    if list(net.getBTerms()):
        return True
    return any(iterm.isInputSignal() for iterm in net.getITerms())


removed_cells = []
removed_nets = []
work = list(old_d_nets)
while work:
    net = work.pop()
    if net is None or has_loads(net):
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    for iterm in drivers:
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if not functions.combinational(master):
            continue
        outputs = [t.getNet() for t in inst.getITerms() if t.isOutputSignal() and t.getNet()]
        if any(has_loads(n) for n in outputs):
            continue
        inputs = [t.getNet() for t in inst.getITerms() if t.isInputSignal() and t.getNet()]
        removed_cells.append((inst.getName(), master))
        odb.dbInst_destroy(inst)
        work.extend(inputs)
    if not list(net.getITerms()) and not list(net.getBTerms()):
        removed_nets.append(net.getName())
        odb.dbNet_destroy(net)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

odb.write_db(db, out_db)
report = {
    "changed_registers": changed,
    "new_registers": new_registers_db,
    "added_cells": added_cells,
    "copied_gates": {f"{prefix}{c.strip('_')}": new.cells[c][0] for c in sorted(set(copied))},
    "removed_cells": [name for name, _ in removed_cells],
    "removed_masters": {name: master for name, master in removed_cells},
    "removed_nets": removed_nets,
    "reused_nets": sorted({name for kind, name in mapping.values() if kind == "old"}),
    "created_nets": sorted(net.getName() for net in created_nets.values()),
}
with open(report_path, "w") as handle:
    json.dump(report, handle, indent=1)
print(f"cone_copy: {len(changed)} changed and {len(added)} new registers, {len(set(copied))} gates copied, "
      f"{len(report['reused_nets'])} nets reused, {len(removed_cells)} cells and {len(removed_nets)} nets swept")
