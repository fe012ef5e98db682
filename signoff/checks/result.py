# ============================================================================
# result.py             Result lines of the project's own checks
# ============================================================================

import sys


def text(value):
    return f"{value:.6g}" if isinstance(value, float) else str(value)


def figure(name, value, limit, verdict):
    """One row for build/checks/figures.tsv, printed for the recorder."""
    print(f"figure {name} {text(value)} {text(limit)} {verdict}")


def finish(name, passed, value, limit):
    print(f"CHECK {name}: {'PASS' if passed else 'FAIL'} {text(value)} {text(limit)}")
    sys.stdout.flush()
    sys.exit(0 if passed else 1)


def cannot_measure(name, limit, reason):
    """A check that cannot measure fails, with no figure."""
    print(f"ERROR: {reason}")
    print(f"CHECK {name}: FAIL none {text(limit)}")
    sys.stdout.flush()
    sys.exit(1)
