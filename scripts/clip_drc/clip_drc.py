#!/usr/bin/env python3
# =============================================================================
# clip_drc.py : the kit's main and extra rule decks on windows cut from a GDS
# =============================================================================
#
# The chip's sign-off holds each tile as a black box that keeps the tile's
# metal near the rest of the layout but none of its fill, and it leaves the
# kit's extra rules out of the chip. So no sign-off run reads the tile's
# fill beside the chip's own wires, at the seams where the two levels meet.
# This check cuts windows out of the finished GDS, the seams by default, and
# runs the kit's DRC runner (run_drc.py of the kit's KLayout technology) on
# each, flat, with the main rules and the extra rules and without density,
# which means nothing on a cut.
#
# A cut makes false markers at its own edges, where it halves a shape. A
# marker within --margin of a window's edge is therefore not counted; it is
# listed apart, and the windows overlap by twice the margin along a seam
# and reach --band beyond the seam on both sides, so that every point within
# band - margin of a seam is counted in some window.
#
# The kit's SRAM macros break some of the kit's rules on their own (the
# 64x64 one breaks metal1_pin_Offgrid). Each cell named by --reference is
# therefore checked alone, by the same decks, and a marker of a window that
# is one of those markers where an instance of that cell lies (same rule,
# same box within 2 nm) is listed apart as the cell's own and not counted.
#
# Exit status 0 only when every window ran both decks to their end and no
# counted marker was found; 1 on markers; 2 when a window could not be
# checked (a deck that stopped early, a missing report, an unread value).
#
#   $PYTHON_EXE scripts/clip_drc/clip_drc.py --gds GDS --top fce_top \
#       --seams fce_tile --reference RM_IHPSG13_2P_256x32_c2_bm_bist \
#       --out build/checks/seam_drc [--window NAME:X1,Y1,X2,Y2]
# =============================================================================

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

KIT_DRC = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
DECKS = ("main", "sg13g2_maximal")
# The line that each deck writes to its log when it has run every rule
FINISHED = {"main": re.compile(r"DRC run for tables 'main' completed"),
            "sg13g2_maximal": re.compile(r"DRC run for maximum ruleSet completed")}


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seams", action="append", default=[],
                        help="a cell whose every instance's outline is checked along all four edges")
    parser.add_argument("--window", action="append", default=[], help="NAME:X1,Y1,X2,Y2 in um")
    parser.add_argument("--band", type=float, default=14.0, help="um either side of a seam")
    parser.add_argument("--length", type=float, default=520.0, help="um of seam a window")
    parser.add_argument("--margin", type=float, default=2.0, help="um at a window's edge where markers are not counted")
    parser.add_argument("--reference", action="append", default=[],
                        help="a cell checked alone, whose own markers are not counted where it is placed")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--minutes", type=float, default=30.0, help="time-out of one deck on one window")
    return parser.parse_args()


def seam_windows(layout, top, master, band, length, margin):
    """Windows along the four edges of each instance of master, in um."""
    cell = layout.cell(master)
    if cell is None:
        sys.exit(f"clip_drc: no cell {master} in the GDS")
    windows = []
    places = [inst for inst in top.each_inst() if inst.cell.name == master]
    if not places:
        sys.exit(f"clip_drc: {top.name} places no {master}")
    for inst in sorted(places, key=lambda inst: (inst.dbbox().left, inst.dbbox().bottom)):
        box = inst.dbbox()
        name = f"{master}_{box.left:.0f}_{box.bottom:.0f}"
        edges = {"south": (box.left, box.bottom, box.right, box.bottom),
                 "north": (box.left, box.top, box.right, box.top),
                 "west": (box.left, box.bottom, box.left, box.top),
                 "east": (box.right, box.bottom, box.right, box.top)}
        for side, (x1, y1, x2, y2) in edges.items():
            along = max(x2 - x1, y2 - y1)
            count = max(1, int(-(-along // length)))
            step = along / count
            for part in range(count):
                low = part * step - band - margin
                high = (part + 1) * step + band + margin
                if x1 == x2:
                    window = (x1 - band, y1 + low, x1 + band, y1 + high)
                else:
                    window = (x1 + low, y1 - band, x1 + high, y1 + band)
                windows.append((f"{name}_{side}{part}", window))
    return windows


def given_windows(texts):
    windows = []
    for text in texts:
        match = re.fullmatch(r"(\w+):([-\d.]+),([-\d.]+),([-\d.]+),([-\d.]+)", text)
        if not match:
            sys.exit(f"clip_drc: window '{text}' is not NAME:X1,Y1,X2,Y2")
        x1, y1, x2, y2 = map(float, match.groups()[1:])
        if x2 <= x1 or y2 <= y1:
            sys.exit(f"clip_drc: window '{text}' is empty")
        windows.append((match.group(1), (x1, y1, x2, y2)))
    return windows


def cut(layout, top, name, window, folder):
    """Writes the window's shapes, hierarchy kept, as folder/NAME.gds with top cell NAME."""
    box = db.DBox(*window).to_itype(layout.dbu)
    index = layout.clip(top.cell_index(), box)
    layout.rename_cell(index, name)
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    options.select_cell(index)
    path = folder / f"{name}.gds"
    layout.write(str(path), options)
    layout.prune_cell(index, -1)
    return path


def whole(layout, master, folder):
    """Writes the cell master alone as folder/NAME.gds, with its own name."""
    cell = layout.cell(master)
    if cell is None:
        sys.exit(f"clip_drc: no cell {master} in the GDS")
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    options.select_cell(cell.cell_index())
    path = folder / f"{master}.gds"
    layout.write(str(path), options)
    return path


def placements(layout, top, master):
    """The whole transformation of each instance of master under top, in um."""
    found = []
    iterator = top.begin_instances_rec()
    iterator.targets = [layout.cell(master).cell_index()]
    while not iterator.at_end():
        found.append(iterator.dtrans() * iterator.inst_dtrans())
        iterator.next()
    if not found:
        sys.exit(f"clip_drc: {top.name} places no {master}")
    return found


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def markers(report):
    """(rule, (x1, y1, x2, y2)) of each marker of a KLayout report, in um."""
    found = []
    root = ElementTree.parse(report).getroot()
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip().strip("'")
        values = [value.text or "" for value in item.iter("value")]
        points = []
        for value in values:
            if ":" not in value:
                raise ValueError(f"unread marker value '{value}' of {rule} in {report}")
            kind, shape = value.split(":", 1)
            if kind.strip() in ("text", "float", "int", "string"):
                continue
            coordinates = numbers(shape)
            if len(coordinates) < 2 or len(coordinates) % 2:
                raise ValueError(f"unread marker value '{value}' of {rule} in {report}")
            points += list(zip(coordinates[0::2], coordinates[1::2]))
        if not rule or not points:
            raise ValueError(f"a marker of {report} has no rule or no place")
        xs, ys = [x for x, _ in points], [y for _, y in points]
        found.append((rule, (min(xs), min(ys), max(xs), max(ys))))
    return found


def check(name, window, gds, folder, margin, minutes):
    """Both decks on one window, or on a whole cell when window is None: (counted, at the edge, problem)."""
    run = folder / name
    run.mkdir(parents=True, exist_ok=True)
    for old in run.glob("*.lyrdb"):
        old.unlink()
    command = [sys.executable, str(KIT_DRC / "run_drc.py"),
               f"--path={gds}", f"--topcell={name}", "--run_mode=flat", "--no_density",
               "--mp=1", f"--run_dir={run}"]
    with open(run / "run_drc.log", "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=minutes * 60 * len(DECKS)).returncode
        except subprocess.TimeoutExpired:
            return [], [], f"timed out after {minutes * len(DECKS):.0f} minutes"
    for deck in DECKS:
        logs = list(run.glob(f"*_{deck}.log"))
        if len(logs) != 1:
            return [], [], f"no log of the {deck} deck in {run}"
        if not FINISHED[deck].search(logs[0].read_text(errors="replace")):
            return [], [], f"the {deck} deck did not reach its end, see {logs[0]}"
    reports = list(run.glob("*.lyrdb"))
    if len(reports) != 1:
        return [], [], f"{len(reports)} reports in {run}, not one (run_drc.py status {status})"
    try:
        found = markers(reports[0])
    except (ValueError, ElementTree.ParseError) as problem:
        return [], [], str(problem)
    if window is None:
        return found, [], None
    x1, y1, x2, y2 = window
    inner = (x1 + margin, y1 + margin, x2 - margin, y2 - margin)
    counted, edge = [], []
    for rule, (a, b, c, d) in found:
        within = a >= inner[0] and b >= inner[1] and c <= inner[2] and d <= inner[3]
        (counted if within else edge).append((rule, (a, b, c, d)))
    if status not in (0, 1) or (status == 1) != bool(found):
        return [], [], f"run_drc.py ended with status {status} on {len(found)} markers, see {run}/run_drc.log"
    return counted, edge, None


def main():
    args = arguments()
    out = Path(args.out)
    cuts = out / "cuts"
    cuts.mkdir(parents=True, exist_ok=True)
    if not (KIT_DRC / "run_drc.py").is_file():
        sys.exit(f"clip_drc: no run_drc.py under {KIT_DRC}")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"clip_drc: no cell {args.top} in {args.gds}")
    windows = given_windows(args.window)
    for master in args.seams:
        windows += seam_windows(layout, top, master, args.band, args.length, args.margin)
    if not windows:
        sys.exit("clip_drc: no window: give --seams or --window")
    places = {master: placements(layout, top, master) for master in args.reference}
    paths = {name: cut(layout, top, name, window, cuts) for name, window in windows}
    paths.update({master: whole(layout, master, cuts) for master in args.reference})
    print(f"clip_drc: {len(windows)} windows cut from {args.gds}, "
          f"{len(args.reference)} cells checked alone", flush=True)

    problems, counted_all, edge_all, own = [], [], [], set()
    jobs = [(master, None) for master in args.reference] + windows
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(check, name, window, paths[name].resolve(), out, args.margin, args.minutes): (name, window)
                   for name, window in jobs}
        for future in concurrent.futures.as_completed(futures):
            name, window = futures[future]
            counted, edge, problem = future.result()
            if problem:
                problems.append(f"{name}: {problem}")
                print(f"clip_drc: NOT CHECKED {name}: {problem}", flush=True)
                continue
            if window is None:
                for rule, box in counted:
                    for trans in places[name]:
                        placed = trans * db.DBox(*box)
                        own.add((rule, tuple(round(v / 0.002) for v in (placed.left, placed.bottom, placed.right, placed.top))))
                print(f"clip_drc: {name} alone: {len(counted)} markers"
                      + (f" ({', '.join(sorted({rule for rule, _ in counted}))})" if counted else ""), flush=True)
                continue
            print(f"clip_drc: {name} ({', '.join('%.3f' % v for v in window)}): "
                  f"{len(counted)} markers, {len(edge)} at the cut's edge", flush=True)
            counted_all += [(name, *marker) for marker in counted]
            edge_all += [(name, *marker) for marker in edge]

    # A marker that a reference cell has on its own, where it is placed
    def its_own(rule, box):
        return (rule, tuple(round(v / 0.002) for v in box)) in own

    kept = [(name, rule, box) for name, rule, box in counted_all if not its_own(rule, box)]
    theirs = [(name, rule, box) for name, rule, box in counted_all if its_own(rule, box)]
    counted_all = kept

    with open(out / "markers.tsv", "w") as table:
        table.write("window\trule\tclass\tx1\ty1\tx2\ty2\n")
        for rows, flag in ((counted_all, "counted"), (edge_all, "edge"), (theirs, "reference")):
            for name, rule, box in sorted(rows):
                table.write(f"{name}\t{rule}\t{flag}\t" + "\t".join("%.3f" % v for v in box) + "\n")
    # Windows overlap, so a marker can be found twice
    by_rule = {}
    for rule, box in sorted({(rule, box) for _, rule, box in counted_all}):
        by_rule.setdefault(rule, []).append(box)
    for rule, boxes in sorted(by_rule.items()):
        first = boxes[0]
        print(f"clip_drc: {rule}: {len(boxes)} markers, first at ({first[0]:.3f}, {first[1]:.3f})")
    own_rules = sorted({rule for _, rule, _ in theirs})
    print(f"clip_drc: {len({(rule, box) for _, rule, box in theirs})} markers that the cells checked alone have"
          " on their own not counted" + (f" ({', '.join(own_rules)})" if own_rules else ""))
    edge_rules = sorted({rule for _, rule, _ in edge_all})
    print(f"clip_drc: {len(edge_all)} markers at the cuts' edges not counted"
          + (f" ({', '.join(edge_rules)})" if edge_rules else ""))
    if problems:
        print(f"clip_drc: FAIL {len(problems)} of {len(windows)} windows not checked")
        sys.exit(2)
    if counted_all:
        total = sum(len(boxes) for boxes in by_rule.values())
        print(f"clip_drc: FAIL {total} markers of {len(by_rule)} rules in {len(windows)} windows")
        sys.exit(1)
    print(f"clip_drc: PASS {len(windows)} windows, main and extra rules, no marker")


if __name__ == "__main__":
    main()
