# ============================================================================
# script.py             Settings and errors of the ECO scripts
# ============================================================================

import os
import sys

import odb

NAME = os.path.splitext(os.path.basename(sys.argv[0] or "eco"))[0]


def fail(message):
    sys.exit(f"{NAME}: {message}")


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        fail(f"{name} is not set")
    return value


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} holds no block")
    return db, db.getChip().getBlock()
