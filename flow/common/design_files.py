#!/usr/bin/env python3
# =============================================================================
# design_files.py : RTL file list of one design
# =============================================================================

import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Fallback globs while a design has no JSON description
FALLBACK = {
    "fce_tile": ["rtl/common/*.sv", "rtl/tile/*.sv"],
    "fce_top": ["rtl/common/*.sv", "rtl/tile/*.sv", "rtl/top/*.sv"],
}


def from_json(top):
    for candidate in (ROOT / "designs" / f"{top}.json", ROOT / "design.json"):
        if not candidate.exists():
            continue
        design = json.loads(candidate.read_text())
        if design.get("top") != top:
            continue
        files = design.get("verilog") or design["files"]
        return [str(ROOT / name) for name in files]
    return None


def from_globs(top):
    files = []
    for pattern in FALLBACK[top]:
        files += sorted(str(path) for path in ROOT.glob(pattern))
    return files


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: design_files.py TOP")
    top = sys.argv[1]
    files = from_json(top) or from_globs(top)
    missing = [name for name in files if not Path(name).exists()]
    if not files or missing:
        sys.exit(f"design_files.py: no usable file list for {top} {missing}")
    print(" ".join(files))


if __name__ == "__main__":
    main()
