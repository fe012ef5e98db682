#!/usr/bin/env python3
# ============================================================================
# synth_report.py       Cell counts and area of a netlist
# ============================================================================

import argparse
import collections
import gzip
import re
import sys

CELL_RE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
LIB_CELL_RE = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", re.M)
AREA_RE = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)\s*;?\s*$", re.M)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_areas(paths):
    areas = {}
    for path in paths:
        text = read_text(path)
        starts = [(match.start(), match.group(1)) for match in LIB_CELL_RE.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            area = AREA_RE.search(text, start, end)
            if area is None:
                sys.exit(f"synth_report: no area for {name} in {path}")
            areas[name] = float(area.group(1))
    return areas


def netlist_cells(path, top):
    text = read_text(path)
    match = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if match is None:
        sys.exit(f"synth_report: module {top} not found in {path}")
    body_end = text.find("\nendmodule", match.end())
    if body_end < 0:
        sys.exit(f"synth_report: module {top} is not closed in {path}")
    body = text[match.end():body_end]
    counts = collections.Counter()
    for cell_match in CELL_RE.finditer(body):
        kind = cell_match.group(1)
        if kind in ("module", "input", "output", "wire", "assign", "inout", "reg"):
            continue
        counts[kind] += 1
    if not counts:
        sys.exit(f"synth_report: no instances in {path}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--seconds", type=float)
    parser.add_argument("--label", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    counts = netlist_cells(args.netlist, args.top)
    missing = sorted(kind for kind in counts if kind not in areas)
    if missing:
        sys.exit("synth_report: cells without a Liberty area: " + " ".join(missing))

    groups = collections.OrderedDict(
        (name, [0, 0.0]) for name in
        ("macro", "flop", "latch", "clock gate", "buffer", "tie", "inverter", "logic"))
    flavours = collections.Counter()
    for kind, count in counts.items():
        if kind in args.macros:
            group = "macro"
        elif re.match(r"(DFF|SDF)", kind):
            group = "flop"
        elif re.match(r"(DHL|DLL)", kind):
            group = "latch"
        elif kind.startswith("ICG"):
            group = "clock gate"
        elif kind.startswith("BUF"):
            group = "buffer"
        elif kind.startswith("TIE"):
            group = "tie"
        elif kind.startswith("INV"):
            group = "inverter"
        else:
            group = "logic"
        groups[group][0] += count
        groups[group][1] += count * areas[kind]
        if group != "macro":
            flavour = re.search(r"_ASAP7_75t_(\w+)$", kind)
            if flavour is None:
                sys.exit(f"synth_report: cannot tell the flavour of {kind}")
            flavours[flavour.group(1)] += count

    total = sum(count for count, _ in groups.values())
    sized = total - groups["buffer"][0] - groups["tie"][0]
    cell_area = sum(area for name, (_, area) in groups.items() if name != "macro")
    macro_area = groups["macro"][1]

    lines = []
    lines.append(f"Synthesis report {args.label}".rstrip())
    lines.append("")
    lines.append(f"{'Group':<12}{'Cells':>10}{'Area um2':>14}")
    for name, (count, area) in groups.items():
        lines.append(f"{name:<12}{count:>10}{area:>14.1f}")
    lines.append("")
    lines.append(f"{'instances, all':<36}{total:>10}")
    lines.append(f"{'instances, buffers and ties aside':<36}{sized:>10}")
    lines.append(f"{'standard-cell area um2':<36}{cell_area:>10.1f}")
    lines.append(f"{'macro area um2':<36}{macro_area:>10.1f}")
    lines.append(f"{'total area um2':<36}{cell_area + macro_area:>10.1f}")
    for flavour, count in sorted(flavours.items()):
        lines.append(f"{'cells in flavour ' + flavour:<36}{count:>10}")
    if args.seconds is not None:
        lines.append(f"{'wall time s':<36}{args.seconds:>10.0f}")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
