#!/usr/bin/env python3
# ============================================================================
# selftest.py           Verdicts of the checks on their bad inputs
# ============================================================================

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("checks", nargs="+")
    args = parser.parse_args()

    rows = {}
    table = Path(args.table)
    if table.is_file():
        for line in table.read_text().splitlines()[1:]:
            name, value, limit, verdict = line.split("\t")
            rows[name] = (value, limit, verdict)

    missed = 0
    print("Self-test on bad inputs")
    for name in args.checks:
        value, limit, verdict = rows.get(name, ("none", "none", "absent"))
        caught = verdict == "FAIL" and value != "none"
        missed += not caught
        outcome = "caught" if caught else ("could not run" if verdict == "FAIL" else f"missed ({verdict})")
        print(f"  {name:24s} {value:>12s} {limit:>8s}  {outcome}")
    print(f"SELFTEST: {'PASS' if missed == 0 else 'FAIL'} {len(args.checks) - missed} of {len(args.checks)} caught")
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
