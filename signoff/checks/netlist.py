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
    clashes = sorted(set(WIRE.findall(text)) & instances)
    for name in clashes:
        text = re.sub(rf"(?<![\w\\$]){re.escape(name)}(?![\w$])", f"{name}_net", text)
        text = re.sub(rf"^(\s*\w+\s+){re.escape(name)}_net(\s*\()", rf"\g<1>{name}\g<2>", text, flags=re.M)
    # An unchanged netlist keeps its time stamp, so the simulator builds
    # are not repeated.
    if not Path(netlist).is_file() or Path(netlist).read_text() != text:
        Path(netlist).write_text(text)
    written.unlink()
    return clashes
