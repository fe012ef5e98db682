#!/usr/bin/env python3
# ============================================================================
# clock_trees.py        Clock insertion and skew at SS, TT and FF
# ============================================================================

import argparse
import os
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from result import cannot_measure, figure, finish  # noqa: E402
from arrivals import CORNERS, read_arrivals  # noqa: E402

NAME = "clock_trees_ps"
LIMITS = [
    ("clk_core", "insertion", 350.0),
    ("clk_core", "skew", 80.0),
    ("clk_mon", "skew", 80.0),
    ("clk_ring", "skew", 80.0),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals", required=True, help="folder of the per-corner arrival tables")
    parser.add_argument("--db", required=True, help="database the arrivals must come from")
    args = parser.parse_args()

    # Every figure against its limit, the least margin decides
    print(f"{'corner':6s} {'clock':9s} {'pins':>6s} {'gated':>6s} {'min':>8s} {'max':>8s} {'skew':>8s}   ps")
    worst = None
    for corner in CORNERS:
        table = read_arrivals(Path(args.arrivals), corner, args.db, NAME)
        for clock in ("clk_core", "clk_mon", "clk_ring"):
            rows = [row for row in table if row["clock"] == clock]
            if not rows:
                cannot_measure(NAME, 0, f"no {clock} pin in the {corner} table")
            arrivals = [row["arrival"] for row in rows]
            gated = sum(row["gated"] for row in rows)
            if clock == "clk_core" and gated == 0:
                cannot_measure(NAME, 0, f"no clk_core pin behind the root gate at {corner}")
            measured = {"insertion": max(arrivals), "skew": max(arrivals) - min(arrivals)}
            print(f"{corner:6s} {clock:9s} {len(rows):6d} {gated:6d} {min(arrivals):8.1f} "
                  f"{max(arrivals):8.1f} {measured['skew']:8.1f}")
            for limit_clock, kind, limit in LIMITS:
                if limit_clock != clock:
                    continue
                value = measured[kind]
                figure(f"{clock}_{kind}_{corner}_ps", value, limit, "pass" if value <= limit else "fail")
                margin = limit - value
                if worst is None or margin < worst[0]:
                    worst = (margin, f"{clock} {kind} at {corner}", value, limit)

    margin, label, value, limit = worst
    print(f"least margin: {label}, {value:.1f} ps against {limit:.0f} ps")
    finish(NAME, margin >= 0.0, value, limit)


if __name__ == "__main__":
    main()
