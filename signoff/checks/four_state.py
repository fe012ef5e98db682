#!/usr/bin/env python3
# ============================================================================
# four_state.py         Unknown control outputs after reset, in Icarus
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from result import cannot_measure, figure, finish  # noqa: E402

NAME = "four_state_unknowns"
LIMIT = 0
ROOT = Path(__file__).resolve().parents[2]
BENCH = ROOT / "tests/cases/four_state_tb.sv"
MACRO_MODEL = ROOT / "tb/fakeregfile_32x46.sv"
SUMMARY = re.compile(r"^four_state unknown_samples=(\d+) valid_cycles=(\d+) triggers=(\d+) frame_bytes=(\d+)$")


def run(command, log, seconds):
    try:
        with open(log, "w") as handle:
            done = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
    except FileNotFoundError:
        cannot_measure(NAME, LIMIT, f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        cannot_measure(NAME, LIMIT, f"{command[0]} ran past {seconds} s, log in {log}")
    return done.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="build folder of the run")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the RTL file (self-test)")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    files = list(design["files"])
    for entry in args.replace:
        original, copy = entry.split("=", 1)
        if original not in files:
            cannot_measure(NAME, LIMIT, f"{original} is not an RTL file of design.json")
        files[files.index(original)] = str(Path(copy).resolve())
        print(f"simulating {copy} in place of {original}")
    for name in files + [str(MACRO_MODEL), str(BENCH)]:
        if not (ROOT / name).is_file():
            cannot_measure(NAME, LIMIT, f"{name} does not exist")

    # Build and run
    image = work / "four_state.vvp"
    includes = [f"-I{path}" for path in design.get("inc", [])]
    compile_log = work / "compile.log"
    status = run(["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(image), *includes,
                  *files, str(MACRO_MODEL), str(BENCH)], compile_log, 300)
    if status != 0:
        print(compile_log.read_text()[-3000:])
        cannot_measure(NAME, LIMIT, f"iverilog failed with status {status}")

    run_log = work / "run.log"
    status = run(["vvp", "-n", str(image)], run_log, 900)
    lines = run_log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith("[") or line.startswith("four_state"):
            print(line)
    summaries = [SUMMARY.match(line) for line in lines if SUMMARY.match(line)]
    if status != 0 or len(summaries) != 1:
        cannot_measure(NAME, LIMIT, f"the run ended with status {status} and no summary line, log in {run_log}")
    unknowns, valid_cycles, triggers, frame_bytes = (int(value) for value in summaries[0].groups())

    # A run that never carried a valid code, a trigger or a frame did not
    # reach the logic that drives those outputs.
    figure("valid_cycles", valid_cycles, "-", "report")
    figure("triggers", triggers, "-", "report")
    figure("ring_frame_bytes", frame_bytes, "-", "report")
    idle = [name for name, count in (("dac_valid", valid_cycles), ("adc_trigger", triggers),
                                      ("ring_out_frame", frame_bytes)) if count == 0]
    if idle:
        print(f"ERROR: {', '.join(idle)} never rose, so the run did not exercise them")
        finish(NAME, False, unknowns, LIMIT)
    finish(NAME, unknowns <= LIMIT, unknowns, LIMIT)


if __name__ == "__main__":
    main()
