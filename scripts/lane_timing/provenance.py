#!/usr/bin/env python3
# ============================================================================
# provenance.py : checkout state behind generated tables and views
# ============================================================================

import argparse
import json
import math
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RECORD = "runs/signoff.csv"
RECORD_HEADER = "name,figure,value"
RECORD_ROW = re.compile(r"^([\w.+-]+),([\w.]+),(-?[0-9]+(?:\.[0-9]*)?(?:e[+-]?[0-9]+)?)$")
SHOWN_PATHS = 4


class ProvenanceError(Exception):
    pass


def git(root, *words):
    try:
        run = subprocess.run(["git", "-C", str(root), *words], capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ProvenanceError(f"git {words[0]} failed: {error}")
    if run.returncode != 0:
        raise ProvenanceError(f"git {' '.join(words)} failed: {run.stderr.strip()}")
    return run.stdout


# ----------------------------------------------------------------------------
# Recorded figures
# ----------------------------------------------------------------------------

def record_rows(text):
    lines = text.splitlines()
    if not lines or lines[0] != RECORD_HEADER:
        return None
    rows = {}
    for line in lines[1:]:
        match = RECORD_ROW.match(line)
        if not match or (match.group(1), match.group(2)) in rows:
            return None
        rows[(match.group(1), match.group(2))] = float(match.group(3))
    return rows


def report_figures(paths):
    figures = {}
    for path in paths:
        try:
            report = json.loads(Path(path).read_text())
            # The signoff command writes a figure as a number; a dict with a
            # value is read as well
            for figure, entry in report["figures"].items():
                value = entry.get("value") if isinstance(entry, dict) else entry
                if isinstance(value, (int, float)) and not isinstance(value, bool):
                    figures[(report["name"], figure)] = float(value)
        except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
            raise ProvenanceError(f"cannot read the figures of {path}: {error}")
    return figures


# The record holds only figures of the given sign-off reports where it
# differs from the commit: rows added or changed, none removed, and every
# value the report's in the record's six digits.
def recorded_by(root, reports):
    try:
        committed = record_rows(git(root, "show", f"HEAD:{RECORD}"))
        current = record_rows((Path(root) / RECORD).read_text())
    except (ProvenanceError, OSError):
        return False
    if committed is None or current is None or set(committed) - set(current):
        return False
    figures = report_figures(reports)
    changed = [key for key, value in current.items() if committed.get(key) != value]
    return bool(changed) and all(
        key in figures and math.isclose(figures[key], current[key], rel_tol=1e-5, abs_tol=1e-9)
        for key in changed)


# ----------------------------------------------------------------------------
# Checkout
# ----------------------------------------------------------------------------

def state(root=ROOT, reports=()):
    """Short commit, tracked paths changed against it, and whether the
    record's changes are all figures of the given sign-off reports."""
    commit = git(root, "rev-parse", "--short", "HEAD").strip()
    if not commit:
        raise ProvenanceError("git rev-parse gave no commit")
    changed = [line for line in git(root, "diff", "--name-only", "HEAD", "--").splitlines() if line]
    figures = RECORD in changed and bool(reports) and recorded_by(root, reports)
    if figures:
        changed.remove(RECORD)
    return commit, changed, figures


# Documents go last, behind the scripts and design files
def changes_text(changed):
    ordered = sorted(changed, key=lambda path: (path.startswith("doc/") or path.endswith(".rst"), path))
    shown = ", ".join(ordered[:SHOWN_PATHS])
    if len(ordered) > SHOWN_PATHS:
        shown += f" and {len(ordered) - SHOWN_PATHS} more"
    return shown


def describe(commit, changed, figures, runs="this run"):
    text = commit
    if changed:
        text += f" with local changes to {changes_text(changed)}"
    if figures:
        text += f"{',' if changed else ''} plus the figures that {runs} recorded in {RECORD}"
    return text


def main():
    parser = argparse.ArgumentParser(description="Commit and local changes of a checkout")
    parser.add_argument("--root", default=str(ROOT))
    parser.add_argument("--report", action="append", default=[], help="report.json of a sign-off run that recorded")
    parser.add_argument("--runs", default="this run", help="how the text names the recording runs")
    args = parser.parse_args()
    try:
        print(describe(*state(args.root, args.report), runs=args.runs))
    except ProvenanceError as error:
        print(f"provenance: FAIL {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
