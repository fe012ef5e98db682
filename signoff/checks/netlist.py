# ============================================================================
# netlist.py            Simulation netlist of a database
# ============================================================================

import os
import re
import subprocess
from pathlib import Path

HERE = Path(__file__).resolve().parent
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\(", re.M)
WIRE = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\w+);", re.M)
IDENTIFIER = re.compile(r"\\\S+\s|(?<![\w$])[A-Za-z_][\w$]*")
DECLARATION = re.compile(r"^(\s*\w+\s+)(\w+)_net(\s*\()", re.M)


def write_netlist(database, netlist, log, seconds=600):
    """Writes the netlist and returns the nets renamed, or raises on failure.

    Verilog keeps nets and instances in one name space, and the database can
    give a buffer and its output net the same name. Such nets get a suffix
    so that the simulators accept the netlist."""
    written = Path(str(netlist) + ".new")
    env = dict(os.environ, CHECK_DB=str(Path(database).resolve()), CHECK_NETLIST=str(written))
    with open(log, "w") as handle:
        done = subprocess.run(["openroad", "-no_init", "-exit", str(HERE / "write_netlist.tcl")],
                              stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=seconds)
    if done.returncode != 0 or not written.is_file():
        raise RuntimeError(f"write_netlist failed with status {done.returncode}, log in {log}")

    text = written.read_text()
    instances = {match.group(2) for match in INSTANCE.finditer(text) if match.group(1) != "module"}
    clashes = set(WIRE.findall(text)) & instances
    if clashes:
        # Escaped names are matched whole, so that no part of one is renamed.
        text = IDENTIFIER.sub(lambda match: match.group(0) + "_net" if match.group(0) in clashes
                              else match.group(0), text)
        text = DECLARATION.sub(lambda match: match.group(1) + match.group(2) + match.group(3)
                               if match.group(2) in clashes else match.group(0), text)
    # An unchanged netlist keeps its time stamp, so the simulator builds
    # are not repeated.
    if not Path(netlist).is_file() or Path(netlist).read_text() != text:
        Path(netlist).write_text(text)
    written.unlink()
    return sorted(clashes)
