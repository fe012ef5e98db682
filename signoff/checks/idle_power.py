#!/usr/bin/env python3
# ============================================================================
# idle_power.py         Idle against workload standard-cell power
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import write_netlist  # noqa: E402
from result import cannot_measure, figure, finish  # noqa: E402

NAME = "idle_power_ratio_pct"
LIMIT_PCT = 15.0
HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
CORE_PERIOD_NS = 0.9035
MIN_ANNOTATED_PCT = 95.0
BENCH = ["tb/fakeregfile_32x46.sv", "tb/txlin_tb.sv"]
WINDOW = ROOT / "tests/cases/power_window.sv"
TRACE = ROOT / "tests/cases/power_trace.vlt"
WINDOW_LINE = re.compile(r"^power_window: (\w+) window ([\d.]+) to ([\d.]+) ns$")
POWER_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+"
                       r"(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")


def run(command, log, seconds, env=None, cwd=ROOT):
    try:
        with open(log, "w") as handle:
            done = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=seconds, env=env)
    except FileNotFoundError:
        cannot_measure(NAME, LIMIT_PCT, f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        cannot_measure(NAME, LIMIT_PCT, f"{command[0]} ran past {seconds} s, log in {log}")
    if done.returncode != 0:
        print(Path(log).read_text(errors="replace")[-3000:])
        cannot_measure(NAME, LIMIT_PCT, f"{command[0]} failed with status {done.returncode}, log in {log}")
    return Path(log).read_text(errors="replace")


# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

def window_of(text, kind, log):
    windows = [WINDOW_LINE.match(line) for line in text.splitlines()]
    windows = [match for match in windows if match and match.group(1) == kind]
    if len(windows) != 1:
        cannot_measure(NAME, LIMIT_PCT, f"the {kind} run closed no activity window, log in {log}")
    if "power_window: state left" in text:
        cannot_measure(NAME, LIMIT_PCT, f"the {kind} run left its state inside the window, log in {log}")
    return float(windows[0].group(2)), float(windows[0].group(3))


def trim_saif(path, start_ns, end_ns):
    """The SAIF counts time from zero although tracing starts at the window.

    Its duration is set to the window, and the time before the window, which
    the writer books as T0, is taken off again."""
    text = path.read_text()
    if "(TIMESCALE 1ps)" not in text:
        cannot_measure(NAME, LIMIT_PCT, f"{path} is not in ps")
    duration = re.search(r"\(DURATION (\d+)\)", text)
    if not duration or abs(int(duration.group(1)) - end_ns * 1000) > 1000:
        cannot_measure(NAME, LIMIT_PCT, f"{path} does not end at the window's end")
    start = int(round(start_ns * 1000))
    text = text.replace(duration.group(0), f"(DURATION {int(duration.group(1)) - start})", 1)
    text = re.sub(r"\(T0 (\d+)\)", lambda match: f"(T0 {max(0, int(match.group(1)) - start)})", text)
    path.write_text(text)


def clock_toggles(path):
    """Toggle count of the clk_core port, the first net of that name under dut."""
    in_design = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INSTANCE dut"):
                in_design = True
            elif in_design and text.startswith("(clk_core ("):
                match = re.search(r"\(TC (\d+)\)", text)
                if match:
                    return int(match.group(1))
    cannot_measure(NAME, LIMIT_PCT, f"{path} holds no clk_core net under dut")


# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

def power_of(text, log):
    rows = {}
    for line in text.splitlines():
        match = POWER_ROW.match(line.strip())
        if match:
            try:
                rows[match.group(1)] = float(match.group(5)) * 1000.0
            except ValueError:
                cannot_measure(NAME, LIMIT_PCT, f"unparsed power row '{line.strip()}' in {log}")
    missing = {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"} - set(rows)
    if missing:
        cannot_measure(NAME, LIMIT_PCT, f"report_power in {log} lacks {', '.join(sorted(missing))}")
    return rows


def annotated_pct(text, log):
    """Share of pins annotated, from report_activity_annotation."""
    counts = {}
    for line in text.splitlines():
        match = re.match(r"^(saif|vcd|unannotated)\s+(\d+)$", line.strip())
        if match:
            counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts or len(counts) < 2:
        cannot_measure(NAME, LIMIT_PCT, f"no activity annotation counts in {log}")
    annotated = sum(count for source, count in counts.items() if source != "unannotated")
    return 100.0 * annotated / (annotated + counts["unannotated"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="final database")
    parser.add_argument("--spef-dir", default="", help="folder of the extracted SPEF, if any")
    parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--work", required=True)
    parser.add_argument("--window-ns", type=float, default=2000.0)
    parser.add_argument("--idle-activity", help="trimmed SAIF taken as the idle run's activity (self-test)")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for path in [args.db, WINDOW, TRACE] + [ROOT / name for name in BENCH]:
        if not Path(path).is_file():
            cannot_measure(NAME, LIMIT_PCT, f"{path} does not exist")
    for name in ("LIBS_TYPICAL", "MACRO_LIB", "FUNC_SDC", "RC_SETUP"):
        if not os.environ.get(name):
            cannot_measure(NAME, LIMIT_PCT, f"{name} is not exported by make")

    # Netlist, cell models and the testbench build
    netlist = work / "txlin.v"
    try:
        renamed = write_netlist(args.db, netlist, work / "netlist.log")
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        cannot_measure(NAME, LIMIT_PCT, str(error))
    if renamed:
        print(f"note: {len(renamed)} nets share a name with an instance and were renamed (first {renamed[0]})")
    cells = work / "asap7_cells.v"
    run([sys.executable, str(HERE / "cell_models.py"), "--kit", args.kit, "--out", str(cells)],
        work / "cells.log", 120)
    objects = work / "obj"
    # Yosys names most nets and cells _NNN_, and Verilator leaves such names
    # out of the trace unless told otherwise.
    run(["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--timescale", "1ns/1ps", "-j", "1", "--build-jobs", "4", "-CFLAGS", "-O0",
         "--top-module", "txlin_tb", "-I" + str(ROOT / "tb"), "-Mdir", str(objects), str(TRACE),
         *[str(ROOT / name) for name in BENCH], str(WINDOW), str(netlist), str(cells)],
        work / "build.log", 5400)

    # Both runs, each cut to its window
    figures = {}
    for kind in ("idle", "workload"):
        activity = work / f"{kind}.saif"
        if kind == "idle" and args.idle_activity:
            activity = Path(args.idle_activity).resolve()
            duration = re.search(r"\(DURATION (\d+)\)", activity.read_text()[:2000])
            if not duration:
                cannot_measure(NAME, LIMIT_PCT, f"{activity} has no duration")
            start_ns, end_ns = 0.0, int(duration.group(1)) / 1000.0
            print(f"idle: activity taken from {activity}, not simulated")
        else:
            log = work / f"{kind}.log"
            text = run([str(objects / "Vtxlin_tb"), f"+test={kind}", f"+power_window={kind}",
                        f"+power_activity={activity}", f"+power_ns={args.window_ns}"], log, 3600)
            start_ns, end_ns = window_of(text, kind, log)
            trim_saif(activity, start_ns, end_ns)
        toggles = clock_toggles(activity)
        expected = 2.0 * (end_ns - start_ns) / CORE_PERIOD_NS
        if abs(toggles - expected) > 0.02 * expected:
            cannot_measure(NAME, LIMIT_PCT, f"clk_core toggled {toggles} times in the {kind} window, "
                                            f"expected {expected:.0f}")
        print(f"{kind}: window {start_ns:.1f} to {end_ns:.1f} ns, clk_core {toggles} toggles")

        env = dict(os.environ, CHECK_DB=str(Path(args.db).resolve()), CHECK_SDC=os.environ["FUNC_SDC"],
                   CHECK_LIBS=os.environ["LIBS_TYPICAL"], CHECK_ACTIVITY=str(activity),
                   CHECK_SCOPE="txlin_tb/dut", CHECK_SPEF_DIR=args.spef_dir)
        report_log = work / f"{kind}_power.log"
        report = run(["openroad", "-no_init", "-exit", str(HERE / "power_report.tcl")], report_log, 1800, env)
        for line in report.splitlines():
            if line.startswith("power_report:"):
                print(f"{kind}: {line}")
        coverage = annotated_pct(report, report_log)
        if coverage < MIN_ANNOTATED_PCT:
            cannot_measure(NAME, LIMIT_PCT, f"only {coverage:.1f}% of pins annotated in the {kind} run")
        rows = power_of(report, report_log)
        cells_mw = rows["Total"] - rows["Macro"] - rows["Pad"]
        figures[kind] = cells_mw
        print(f"{kind}: total {rows['Total']:.3f} mW, macros {rows['Macro']:.3f} mW, "
              f"standard cells {cells_mw:.3f} mW (clock {rows['Clock']:.3f}, sequential "
              f"{rows['Sequential']:.3f}, combinational {rows['Combinational']:.3f}), {coverage:.1f}% annotated")
        figure(f"{kind}_cells_mw", cells_mw, "-", "report")
        figure(f"{kind}_annotated_pct", coverage, MIN_ANNOTATED_PCT, "pass")

    if figures["workload"] <= 0.0:
        cannot_measure(NAME, LIMIT_PCT, "the workload shows no standard-cell power")
    ratio = 100.0 * figures["idle"] / figures["workload"]
    finish(NAME, ratio <= LIMIT_PCT, ratio, LIMIT_PCT)


if __name__ == "__main__":
    main()
