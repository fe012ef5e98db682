#!/usr/bin/env python3
# ============================================================================
# branch_match.py       Mean clock arrival of the two core port banks
# ============================================================================

import argparse
import os
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from result import cannot_measure, figure, finish  # noqa: E402
from arrivals import CORNERS, read_arrivals  # noqa: E402

NAME = "branch_offset_ps"
LIMIT_PS = 30.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals", required=True, help="folder of the per-corner arrival tables")
    parser.add_argument("--db", required=True, help="database the arrivals must come from")
    args = parser.parse_args()

    worst = 0.0
    for corner in CORNERS:
        rows = [row for row in read_arrivals(Path(args.arrivals), corner, args.db, NAME)
                if row["clock"] == "clk_core"]
        banks = {}
        for group in ("input", "dac"):
            members = [row for row in rows if row["group"] == group]
            if not members:
                cannot_measure(NAME, LIMIT_PS, f"no {group} register at {corner}")
            banks[group] = members
        if any(row["gated"] for row in banks["input"]) or not all(row["gated"] for row in banks["dac"]):
            cannot_measure(NAME, LIMIT_PS, f"the input registers are not all free or the DAC registers not all "
                                           f"gated at {corner}")
        means = {group: sum(row["arrival"] for row in members) / len(members) for group, members in banks.items()}
        offset = means["dac"] - means["input"]
        kinds = Counter(row["pin"].split("/")[0].split(".")[-1].split("[")[0] for row in banks["input"])
        print(f"{corner}: input registers {len(banks['input'])} ({', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))}),"
              f" mean {means['input']:.1f} ps; DAC code registers {len(banks['dac'])}, mean {means['dac']:.1f} ps;"
              f" gated minus free {offset:+.1f} ps")
        figure(f"input_mean_{corner}_ps", means["input"], "-", "report")
        figure(f"dac_mean_{corner}_ps", means["dac"], "-", "report")
        figure(f"offset_{corner}_ps", abs(offset), LIMIT_PS, "pass" if abs(offset) <= LIMIT_PS else "fail")
        worst = max(worst, abs(offset))
    finish(NAME, worst <= LIMIT_PS, worst, LIMIT_PS)


if __name__ == "__main__":
    main()
