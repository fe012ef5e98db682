# ============================================================================
# arrivals.py           Reader of the per-corner clock arrival tables
# ============================================================================

import os
from pathlib import Path

from result import cannot_measure

CORNERS = ("ss", "tt", "ff")


def read_arrivals(folder, corner, database, name):
    """Rows of one corner's table, which must come from the given database."""
    path = Path(folder) / f"{corner}.tsv"
    if not path.is_file():
        cannot_measure(name, 0, f"{path} does not exist, see {Path(folder) / (corner + '.log')}")
    lines = path.read_text().splitlines()
    source = os.path.realpath(database)
    if len(lines) < 3 or not lines[0].startswith("# ") or f"database {source}" not in lines[0]:
        cannot_measure(name, 0, f"{path} was not measured on {source}")
    if Path(database).stat().st_mtime > path.stat().st_mtime:
        cannot_measure(name, 0, f"{database} is newer than {path}")
    header = lines[1].split("\t")
    rows = []
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(header):
            cannot_measure(name, 0, f"{path} line {number} has {len(fields)} fields")
        row = dict(zip(header, fields))
        try:
            row["arrival"] = float(row["arrival_ps"])
            row["gated"] = int(row["gated"])
        except ValueError:
            cannot_measure(name, 0, f"{path} line {number} is not a number")
        rows.append(row)
    print(f"{corner}: {lines[0][2:]}")
    return rows
