#!/usr/bin/env python3
# ============================================================================
# record.py             Verdict and figures of one check into the table
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

CHECK_LINE = re.compile(r"^CHECK (\S+): (PASS|FAIL) (\S+) (\S+)$")
FIGURE_LINE = re.compile(r"^figure (\S+) (\S+) (\S+) (pass|fail|report)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the check")
    parser.add_argument("--log", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    log = Path(args.log)
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    results = [CHECK_LINE.match(line) for line in lines]
    results = [match for match in results if match]
    rows = [FIGURE_LINE.match(line).groups() for line in lines if FIGURE_LINE.match(line)]

    # The check line must be its own and alone, and agree with the exit status.
    # A time-out (124) or a crash leaves no line or a status that disagrees.
    problem = None
    if not results:
        problem = f"no result line in {log} (exit status {args.status})"
    elif len(results) > 1 or results[0].group(1) != args.name:
        problem = f"{log} holds {len(results)} result line(s), expected one for {args.name}"
    elif results[0].group(2) == "PASS" and args.status != 0:
        problem = f"PASS printed but exit status {args.status}"
    elif results[0].group(2) == "FAIL" and args.status == 0:
        problem = "FAIL printed but exit status 0"

    if problem:
        limit = results[0].group(4) if results else "none"
        verdict = ("FAIL", "none", limit)
        print(f"{args.name}: {problem}")
    else:
        verdict = (results[0].group(2), results[0].group(3), results[0].group(4))

    for row in rows:
        print("  " + "  ".join(row))
    print(f"CHECK {args.name}: {verdict[0]} {verdict[1]} {verdict[2]}")

    # Table rows of this check are replaced, those of the others kept
    table = Path(args.table)
    kept = []
    if table.exists():
        for line in table.read_text().splitlines()[1:]:
            name = line.split("\t")[0]
            if name != args.name and not name.startswith(args.name + "."):
                kept.append(line)
    new = [f"{args.name}\t{verdict[1]}\t{verdict[2]}\t{verdict[0]}"]
    new += [f"{args.name}.{name}\t{value}\t{limit}\t{state.upper()}" for name, value, limit, state in rows]
    table.parent.mkdir(parents=True, exist_ok=True)
    table.write_text("\n".join(["name\tvalue\tlimit\tverdict"] + kept + new) + "\n")

    sys.exit(0 if verdict[0] == "PASS" else 1)


if __name__ == "__main__":
    main()
