# ============================================================================
# route_rounds.py       Route of the changed nets, checked and repaired
# ============================================================================
#
# Each round routes a set of nets with every other wire held
# (route_changed.py), then runs the router's rule check over the patch's
# area on the spliced database, where every net is a regular net again
# (check_routes.tcl). In the scratch session the router neither reports
# nor avoids some shorts and corner spacings against held wires, which it
# holds as special wires (run records R18 and R20), so its own count does
# not decide. A marker is a fault when release 1.0's database, checked
# over the same box, does not have it, and when it names two nets of
# which one was routed by the ECO. The routed nets of a fault are routed
# again in the next round, and every held net with a shape within
# NEAR_DBU of an earlier fault stays a regular net with its wire marked
# FIXED, so that the router's checks see it and the router leaves it. A
# held net that is in a fault although it was regular in that round is
# routed too, and counted among the rerouted nets.
#
# Environment: IN_DB, OUT_DB, START_DB, CHANGED_NETS, ECO_WORK,
# ROUTE_THREADS, ROUTE_ROUNDS, and the settings of route_changed.py.
# Writes ECO_WORK/rerouted.txt (every net with a new wire) and
# ECO_WORK/route_rounds.rpt.

import json
import os
import re
import shutil
import subprocess
import sys
import time

NAME = "route_rounds"
HERE = os.path.dirname(os.path.abspath(__file__))
NEAR_DBU = 1000                 # held nets this near an earlier fault stay regular


def fail(message):
    sys.exit(f"{NAME}: {message}")


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        fail(f"{name} is not set")
    return value


def run(command, log, env):
    with open(log, "w") as handle:
        return subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, env=env)


def finish(proc, log, what):
    if proc.wait() != 0:
        fail(f"{what} failed with exit {proc.returncode}, see {log}")


def check(db, box, out, threads):
    env = dict(os.environ, CHECK_DB=db, CHECK_BOX=box, CHECK_OUT=out, CHECK_THREADS=str(threads))
    log = out + ".log"
    proc = run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
                os.path.join(HERE, "check_routes.tcl")], log, env)
    return proc, log


MARKER_TYPE = re.compile(r"^violation type: (.+)$")
MARKER_SRCS = re.compile(r"^\s+srcs:(.*)$")
MARKER_BOX = re.compile(r"^\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")


def read_markers(path, log):
    """Markers of a check_drc report as (type, layer, box in DBU, sources)."""
    if "check_routes: done" not in open(log).read():
        fail(f"the rule check did not finish, see {log}")
    if not os.path.exists(path):
        fail(f"the rule check wrote no report {path}")
    markers = []
    current = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        match = MARKER_TYPE.match(line)
        if match:
            current = [match.group(1), None]
            continue
        match = MARKER_SRCS.match(line)
        if match and current is not None and current[1] is None:
            current[1] = tuple(sorted(match.group(1).split()))
            continue
        match = MARKER_BOX.match(line)
        if match and current is not None and current[1] is not None:
            box = tuple(round(float(v) * 1000) for v in match.groups()[:4])
            markers.append((current[0], match.group(5), box, current[1]))
            current = None
            continue
        fail(f"{path}:{number}: unparsed line: {line}")
    if current is not None:
        fail(f"{path}: the last marker is incomplete")
    return markers


def nets_of(sources):
    return {s[4:] for s in sources if s.startswith("net:")}


def main():
    in_db = setting("IN_DB")
    out_db = setting("OUT_DB")
    start_db = setting("START_DB")
    work = setting("ECO_WORK")
    threads = int(setting("ROUTE_THREADS"))
    rounds = int(setting("ROUTE_ROUNDS"))
    changed = set(open(setting("CHANGED_NETS")).read().split())
    # cells that the patch added, whose shapes a marker may name
    new_cells = {entry["cell"] for entry in json.load(open(setting("ECO_REPORT")))["placed"]}
    started = time.time()

    rerouted = set(changed)      # every net that the ECO gives a new wire
    escalated = set()            # held nets routed because a fault came back
    to_route = set(changed)
    near_boxes = []              # earlier faults, widened by NEAR_DBU
    box = None
    baseline = None
    current = in_db
    lines = []

    for number in range(1, rounds + 1):
        rdir = os.path.join(work, f"round{number}")
        os.makedirs(rdir, exist_ok=True)
        nets_file = os.path.join(rdir, "route_nets.txt")
        with open(nets_file, "w") as handle:
            handle.write("\n".join(sorted(to_route)) + "\n")
        env = dict(os.environ, IN_DB=current, OUT_DB=os.path.join(rdir, "routed.odb"),
                   ROUTE_NETS=nets_file, ECO_WORK=rdir, REGULAR_BOXES="")
        if near_boxes:
            env["REGULAR_BOXES"] = os.path.join(rdir, "regular_boxes.json")
            with open(env["REGULAR_BOXES"], "w") as handle:
                json.dump(near_boxes, handle)
        round_start = time.time()
        log = os.path.join(rdir, "route.log")
        finish(run(["openroad", "-python", "-no_init", "-threads", str(threads), "-exit",
                    os.path.join(HERE, "route_changed.py")], log, env), log, f"round {number} route")
        route_seconds = time.time() - round_start
        passes = re.findall(r"Number of violations = (\d+)", open(log).read())
        regular = set(open(os.path.join(rdir, "regular_nets.txt")).read().split())

        if box is None:
            box = open(os.path.join(rdir, "check_box.txt")).read().strip()
            base_proc, base_log = check(start_db, box, os.path.join(work, "baseline.rpt"), max(1, threads // 2))
            proc, check_log = check(env["OUT_DB"], box, os.path.join(rdir, "check.rpt"), max(1, threads // 2))
            finish(base_proc, base_log, "rule check of the start database")
            finish(proc, check_log, f"round {number} rule check")
            baseline = set(read_markers(os.path.join(work, "baseline.rpt"), base_log))
        else:
            proc, check_log = check(env["OUT_DB"], box, os.path.join(rdir, "check.rpt"), threads)
            finish(proc, check_log, f"round {number} rule check")
        markers = read_markers(os.path.join(rdir, "check.rpt"), check_log)
        new = [m for m in markers if m not in baseline]
        faults = []
        for marker in new:
            nets = nets_of(marker[3])
            routed_here = nets & rerouted
            new_cell = any(source.startswith("inst:") and source[5:] in new_cells for source in marker[3])
            if (routed_here or new_cell) and (len(marker[3]) > 1 or marker[0] == "Short"):
                faults.append(marker)
        line = (f"round {number}: {len(to_route)} nets routed in {route_seconds:.0f} s "
                f"(router passes {' '.join(passes) or 'none'}), {len(regular)} held nets regular, "
                f"{len(markers)} markers in the box, {len(new)} not in release 1.0, {len(faults)} faults")
        print(f"{NAME}: {line}", flush=True)
        lines.append(line)
        for marker in faults:
            text = f"  {marker[0]} on {marker[1]} at {marker[2]}: {' '.join(marker[3])}"
            print(text, flush=True)
            lines.append(text)
        current = env["OUT_DB"]
        if not faults:
            shutil.copyfile(current, out_db)
            with open(os.path.join(work, "rerouted.txt"), "w") as handle:
                handle.write("\n".join(sorted(rerouted)) + "\n")
            lines.append(f"rerouted nets {len(rerouted)}: {len(changed)} changed, {len(escalated)} held nets "
                         f"routed again ({' '.join(sorted(escalated)) or 'none'})")
            lines.append(f"rounds {number}, seconds {time.time() - started:.0f}, check box {box} DBU")
            with open(os.path.join(work, "route_rounds.rpt"), "w") as handle:
                handle.write("\n".join(lines) + "\n")
            print(f"{NAME}: no fault after round {number}; {len(rerouted)} nets rerouted, "
                  f"{time.time() - started:.0f} s", flush=True)
            return

        # The next round
        to_route = set()
        for kind, layer, mbox, sources in faults:
            nets = nets_of(sources)
            to_route |= nets & rerouted
            for held in sorted(nets - rerouted):
                if held in regular:
                    escalated.add(held)
                    to_route.add(held)
            near_boxes.append([mbox[0] - NEAR_DBU, mbox[1] - NEAR_DBU, mbox[2] + NEAR_DBU, mbox[3] + NEAR_DBU])
        rerouted |= escalated
    fail(f"faults remain after {rounds} rounds, see {os.path.join(work, f'round{rounds}', 'check.rpt')}")


if __name__ == "__main__":
    main()
