#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat chip timing per mode and corner in OpenSTA
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "flat_timing", "flat_timing.tcl")
SESSION_LIMIT_S = 3600
TILES = ["u_tile0", "u_tile1", "u_tile2", "u_tile3"]
LANE_GROUPS = ["rx0_capture", "rx1_capture", "tx0_pads", "tx1_pads"]

# Chip targets in the func mode: pending key, label, figure, group of sinks,
# limit in ns and corners. Insertion and spread are late arrivals.
TARGETS = [
    ("targets_core_clk_insertion", "core_clk insertion to tile registers", "tile_max", "tile", 6.0, ["slow", "fast"]),
    ("targets_core_clk_skew",      "core_clk skew chip-wide",              "skew", "chip", 0.60, ["slow", "fast"]),
] + [
    ("targets_tile_spread",        f"{tile} register spread",              f"{tile}_spread", tile, 0.45, ["slow"])
    for tile in TILES
] + [
    ("targets_rx_insertion",       "rx0 clock insertion",                  "rx0_capture_max", "rx0_capture", 3.5, ["slow", "fast"]),
    ("targets_rx_insertion",       "rx1 clock insertion",                  "rx1_capture_max", "rx1_capture", 3.5, ["slow", "fast"]),
    ("targets_rx_spread",          "rx0 capture arrival spread",           "rx0_capture_spread", "rx0_capture", 0.8, ["slow", "fast"]),
    ("targets_rx_spread",          "rx1 capture arrival spread",           "rx1_capture_spread", "rx1_capture", 0.8, ["slow", "fast"]),
    ("targets_tx_spread",          "tx0 pad-time spread",                  "tx0_pads_spread", "tx0_pads", 1.0, ["slow", "fast"]),
    ("targets_tx_spread",          "tx1 pad-time spread",                  "tx1_pads_spread", "tx1_pads", 1.0, ["slow", "fast"]),
]

# ----------------------------------------------------------------------------
# Session log
# ----------------------------------------------------------------------------

NUMBER = r"(-?[0-9]+\.[0-9]+)"
SINK = r"(\S+) (?:insertion|pad_time) (max|min) " + NUMBER + r" at (\S+)"
SPREAD = r"(\S+) spread " + NUMBER

# Every line that starts with one of these prefixes must match its pattern
LINE_PATTERNS = [
    ("worst slack", re.compile(r"^worst slack (max|min) " + NUMBER + r"$")),
    ("tns",         re.compile(r"^tns (max|min) " + NUMBER + r"$")),
    ("Found",       re.compile(r"^Found ([0-9]+) (partially )?unannotated drivers\.$")),
    ("flat_timing: ", re.compile(
        r"^flat_timing: (parasitics (absent|annotated)"
        r"|(top|tile) parasitics (slow|fast) (\S+)"
        r"|worst (setup|hold) path"
        r"|unannotated drivers ([0-9]+) loaded ([0-9]+) partial ([0-9]+) bonded ([0-9]+) unloaded"
        r"|bonded pad net at (\S+)"
        r"|(top|tile) antenna diodes ([0-9]+) in the SPEF ([0-9]+) added"
        r"|" + SINK +
        r"|" + SPREAD +
        r"|(\S+) sinks ([0-9]+)"
        r"|chip skew (with SRAMs )?" + NUMBER +
        r"|clear arcs worst (setup|hold) path"
        r"|clear arcs (setup|hold) " + NUMBER + r" of ([0-9]+) pins"
        r"|clear arcs (setup|hold) none of ([0-9]+) pins"
        r"|done)$")),
]


class CheckError(Exception):
    pass


def parse_session(log_path, parasitics, mode, corner, spefs):
    figures = {}
    with open(log_path) as handle:
        lines = handle.read().splitlines()

    for line in lines:
        if re.match(r"^(Error|\[ERROR)", line) or "flat_timing: error" in line:
            raise CheckError(f"{log_path}: {line.strip()}")
        if re.match(r"^Warning", line) and re.search(r"not found|no .*object|unannotated|not annotated", line):
            raise CheckError(f"{log_path}: {line.strip()}")

        for prefix, pattern in LINE_PATTERNS:
            if not line.startswith(prefix):
                continue
            match = pattern.match(line)
            if not match:
                raise CheckError(f"{log_path}: unparsed line '{line}'")
            text = line[len(prefix):].strip()
            if prefix == "Found":
                figures["reported_unannotated"] = figures.get("reported_unannotated", 0) + int(match.group(1))
            elif prefix in ("worst slack", "tns"):
                kind, value = text.split()
                key = f"{'setup' if kind == 'max' else 'hold'}_{'wns' if prefix == 'worst slack' else 'tns'}"
                if key in figures:
                    raise CheckError(f"{log_path}: {key} reported twice")
                figures[key] = float(value)
            else:
                sink = re.match(SINK + "$", text)
                count = re.match(r"(\S+) sinks ([0-9]+)$", text)
                skew = re.match(r"chip skew (with SRAMs )?" + NUMBER + "$", text)
                spread = re.match(SPREAD + "$", text)
                if sink:
                    figures[f"{sink.group(1)}_{sink.group(2)}"] = float(sink.group(3))
                    figures[f"{sink.group(1)}_{sink.group(2)}_pin"] = sink.group(4)
                elif count:
                    figures[f"{count.group(1)}_sinks"] = int(count.group(2))
                elif skew:
                    figures["skew_all" if skew.group(1) else "skew"] = float(skew.group(2))
                elif spread:
                    figures[f"{spread.group(1)}_spread"] = float(spread.group(2))
                elif text.startswith("unannotated drivers"):
                    loaded, partial, bonded, unloaded = (int(value) for value in re.findall(r"[0-9]+", text))
                    figures["unannotated"] = loaded + partial
                    figures["unloaded"] = unloaded
                    if bonded != len(figures.get("bonded", [])):
                        raise CheckError(f"{log_path}: {bonded} bonded pad nets counted, "
                                         f"{len(figures.get('bonded', []))} named")
                elif text.startswith("bonded pad net at "):
                    figures.setdefault("bonded", []).append(text.split()[-1])
                elif diodes := re.match(r"(top|tile) antenna diodes ([0-9]+) in the SPEF ([0-9]+) added$", text):
                    figures[f"{diodes.group(1)}_diodes"] = int(diodes.group(2))
                    figures[f"{diodes.group(1)}_diodes_added"] = int(diodes.group(3))
                elif clear := re.match(r"clear arcs (setup|hold) " + NUMBER + r" of ([0-9]+) pins$", text):
                    figures[f"clear_{clear.group(1)}"] = float(clear.group(2))
                    figures["clear_pins"] = int(clear.group(3))
                elif clear := re.match(r"clear arcs (setup|hold) none of ([0-9]+) pins$", text):
                    figures[f"clear_{clear.group(1)}"] = None
                    figures["clear_pins"] = int(clear.group(2))
                elif text.startswith("clear arcs worst"):
                    pass
                elif read := re.match(r"(top|tile) parasitics (slow|fast) (\S+)$", text):
                    figures.setdefault("spef", {})[read.group(1)] = (read.group(2), read.group(3))
                elif text.startswith("parasitics"):
                    figures["parasitics"] = text.split()[1]
                elif text == "done":
                    figures["done"] = True

    needed = ["setup_wns", "setup_tns", "hold_wns", "hold_tns", "tile_max", "tile_min",
              "sram_max", "sram_min", "chip_max", "chip_min", "skew", "skew_all", "parasitics", "done"]
    needed += [f"{tile}_{end}" for tile in TILES for end in ("max", "min")]
    if mode == "func":
        needed += [f"{group}_{figure}" for group in LANE_GROUPS for figure in ("max", "min", "spread")]
    missing = [key for key in needed if key not in figures]
    if missing:
        raise CheckError(f"{log_path}: no {', '.join(missing)} in the report")
    for tile in TILES:
        figures[f"{tile}_spread"] = figures[f"{tile}_max"] - figures[f"{tile}_min"]
    if figures["parasitics"] != parasitics:
        raise CheckError(f"{log_path}: parasitics {figures['parasitics']}, {parasitics} was asked for")
    if parasitics == "annotated":
        for level in ("top", "tile"):
            read_corner, read_path = figures.get("spef", {}).get(level, ("no corner", "no file"))
            if (read_corner, read_path) != (corner, spefs[level][corner]):
                raise CheckError(f"{log_path}: {level} parasitics {read_path} read as {read_corner}, "
                                 f"{spefs[level][corner]} was asked for at {corner}")
        if "unannotated" not in figures:
            raise CheckError(f"{log_path}: no parasitic annotation report")
        for level in ("top", "tile"):
            if f"{level}_diodes" not in figures:
                raise CheckError(f"{log_path}: no {level} antenna diode count in the report")
        if figures["unannotated"] > 0:
            raise CheckError(f"{log_path}: {figures['unannotated']} drivers with loads lack parasitics")
    return figures


# ----------------------------------------------------------------------------
# Antenna diodes
# ----------------------------------------------------------------------------

# The final netlists leave out the antenna diodes, but the extractor treats
# each diode pin as a node of its net and often routes through it. Without
# the diode the RC tree splits there and the loads beyond it lose their
# parasitics, so every diode in a SPEF is listed and added to the network.

# SPEF escapes turned into OpenSTA names
def spef_to_sta(name, divider):
    result = []
    index = 0
    while index < len(name):
        char = name[index]
        if char == "\\" and index + 1 < len(name):
            following = name[index + 1]
            if following == divider:
                result.append("\\/")
            elif following in "[]\\":
                result.append("\\" + following)
            else:
                result.append(following)
            index += 2
            continue
        result.append("/" if char == divider else char)
        index += 1
    return "".join(result)


def list_diodes(spef_path, list_path):
    divider = "/"
    names = {}
    net = None
    diodes = []
    in_connections = False
    with open(spef_path) as handle:
        for line in handle:
            if line.startswith("*DIVIDER"):
                divider = line.split()[1]
            elif line.startswith("*D_NET"):
                net = line.split()[1]
                in_connections = False
            elif line.startswith("*CONN"):
                in_connections = True
            elif line.startswith(("*CAP", "*RES", "*END")):
                in_connections = False
            elif in_connections and line.startswith("*I"):
                fields = line.split()
                cell = fields[-1] if "*D" in fields else ""
                if cell.startswith("sg13g2_antenna"):
                    instance, pin = fields[1].rsplit(":", 1)
                    diodes.append((instance, pin, cell, net))
            elif net is None:
                mapped = re.match(r"^(\*[0-9]+) (\S+)$", line)
                if mapped:
                    names[mapped.group(1)] = mapped.group(2)
    if net is None:
        raise CheckError(f"{spef_path}: no nets")

    with open(list_path, "w") as handle:
        for instance, pin, cell, net in diodes:
            fields = [spef_to_sta(names.get(instance, instance), divider), pin, cell,
                      spef_to_sta(names.get(net, net), divider)]
            if any(re.search(r"[{}\s]", field) for field in fields):
                raise CheckError(f"{spef_path}: diode name {' '.join(fields)} cannot be listed")
            handle.write(" ".join("{" + field + "}" for field in fields) + "\n")
    return len(diodes)


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# Per-corner files of one level from arguments CORNER=PATH. A bare path is
# refused, since one extraction read at both corners cannot be sign-off's
# maximum RC at slow and minimum RC at fast.
def corner_files(level, entries, corners, estimated):
    files = {}
    for entry in entries or []:
        corner, separator, path = entry.partition("=")
        if not separator or not path:
            raise CheckError(f"--{level}-spef {entry} names no corner, give CORNER=PATH")
        if corner not in ("slow", "fast"):
            raise CheckError(f"--{level}-spef {entry}: unknown corner {corner}")
        if corner in files:
            raise CheckError(f"--{level}-spef given twice for the {corner} corner")
        files[corner] = os.path.abspath(path)
    for corner in corners:
        if corner not in files:
            raise CheckError(f"no {level} SPEF for the {corner} corner")
        if not os.path.isfile(files[corner]):
            raise CheckError(f"missing file {files[corner]} ({level} SPEF, {corner} corner)")
    if (not estimated and "slow" in corners and "fast" in corners
            and os.path.samefile(files["slow"], files["fast"])):
        raise CheckError(f"{level} SPEF {files['slow']} given for both corners; "
                         "only placement estimates may serve both (--estimated)")
    return files


def diode_list(args, level, corner):
    return os.path.join(os.path.abspath(args.out), f"diodes_{level}_{corner}.txt")


def run_session(args, spefs, mode, corner):
    log_path = os.path.join(args.out, f"{mode}_{corner}.log")
    environment = dict(os.environ)
    environment.update({
        "FCE_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_TOP_NETLIST": os.path.abspath(args.top),
        "FLAT_TILE_NETLIST": os.path.abspath(args.tile),
        "FLAT_TOP_SPEF": spefs["top"][corner] if spefs else "none",
        "FLAT_TILE_SPEF": spefs["tile"][corner] if spefs else "none",
        "FLAT_SDC": os.path.abspath(args.sdc),
        "FLAT_TOP_DIODES": diode_list(args, "top", corner),
        "FLAT_TILE_DIODES": diode_list(args, "tile", corner),
        "FLAT_CLEAR_ARCS": "1" if args.clear_arcs else "0",
    })
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", SCRIPT],
                                    cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SESSION_LIMIT_S).returncode
        except subprocess.TimeoutExpired:
            return mode, corner, log_path, "timed out"
    return mode, corner, log_path, status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="chip netlist")
    parser.add_argument("--tile", required=True, help="tile netlist")
    parser.add_argument("--top-spef", action="append", metavar="CORNER=PATH",
                        help="chip SPEF of one corner, given once for each corner")
    parser.add_argument("--tile-spef", action="append", metavar="CORNER=PATH",
                        help="tile SPEF of one corner, given once for each corner")
    parser.add_argument("--estimated", action="store_true",
                        help="the SPEF files are placement estimates, which one file may give for both corners")
    parser.add_argument("--no-parasitics", action="store_true",
                        help="time without SPEF; results are marked as such")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "fce_top.sdc"))
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "flat_timing"))
    parser.add_argument("--clear-arcs", action="store_true",
                        help="also time the paths through asynchronous clears, as a record")
    args = parser.parse_args()

    try:
        if shutil.which("sta") is None:
            raise CheckError("sta not found")
        if "PDK_ROOT" not in os.environ:
            raise CheckError("PDK_ROOT is not set")
        if args.no_parasitics and (args.top_spef or args.tile_spef):
            raise CheckError("--no-parasitics given with a SPEF")
        if args.no_parasitics and args.estimated:
            raise CheckError("--no-parasitics given with --estimated")
        if not args.no_parasitics and not (args.top_spef and args.tile_spef):
            raise CheckError("SPEF files of both levels are needed, or --no-parasitics")
        for path in (args.top, args.tile, args.sdc, SCRIPT):
            if not os.path.isfile(path):
                raise CheckError(f"missing file {path}")
        modes = args.modes.split(",")
        corners = args.corners.split(",")
        for mode in modes:
            if mode not in ("func", "shift"):
                raise CheckError(f"unknown mode {mode}")
        for corner in corners:
            if corner not in ("slow", "fast"):
                raise CheckError(f"unknown corner {corner}")
        spefs = None
        if not args.no_parasitics:
            spefs = {level: corner_files(level, entries, corners, args.estimated)
                     for level, entries in (("top", args.top_spef), ("tile", args.tile_spef))}
        os.makedirs(args.out, exist_ok=True)
        if spefs:
            for level in ("top", "tile"):
                for corner in corners:
                    list_diodes(spefs[level][corner], diode_list(args, level, corner))

        # One corner per session
        with ThreadPoolExecutor(max_workers=args.threads) as pool:
            sessions = list(pool.map(lambda pair: run_session(args, spefs, *pair),
                                     [(mode, corner) for mode in modes for corner in corners]))

        parasitics = "absent" if args.no_parasitics else "annotated"
        results = []
        for mode, corner, log_path, status in sessions:
            figures = parse_session(log_path, parasitics, mode, corner, spefs)
            if status != 0:
                raise CheckError(f"sta {mode} {corner} ended with status {status}, see {log_path}")
            if args.clear_arcs and "clear_setup" not in figures:
                raise CheckError(f"{log_path}: no clear arc figures in the report")
            results.append((mode, corner, figures))

    except (CheckError, OSError) as error:
        print(f"flat_timing: FAIL {error}")
        return 2

    # ------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------

    lines = []
    if args.no_parasitics:
        lines.append("Parasitics absent: figures come from unextracted netlists and are no timing result.")
    lines.append("Slack in ns, per mode and corner:")
    lines.append(f"{'mode':6s} {'corner':6s} {'setup WNS':>10s} {'setup TNS':>12s} {'hold WNS':>10s} {'hold TNS':>12s}")
    violated = []
    for mode, corner, figures in results:
        lines.append(f"{mode:6s} {corner:6s} {figures['setup_wns']:10.3f} {figures['setup_tns']:12.3f} "
                     f"{figures['hold_wns']:10.3f} {figures['hold_tns']:12.3f}")
        for kind in ("setup", "hold"):
            if figures[f"{kind}_wns"] < 0:
                violated.append(f"{kind} {mode} {corner} {figures[f'{kind}_wns']:.3f} ns")
    lines.append("")
    if spefs:
        kind = "placement estimates, the same at every corner" if args.estimated else "extractions"
        lines.append(f"Parasitics read at each corner ({kind}), as written, with R and C scaled by 1:")
        lines.append(f"{'corner':6s} {'level':5s}  file")
        for corner in corners:
            for level, where in (("top", ""), ("tile", f" at {', '.join(TILES)}")):
                lines.append(f"{corner:6s} {level:5s}  {spefs[level][corner]}{where}")
        lines.append("")
        bonded = sorted({name for _, _, figures in results for name in figures.get("bonded", [])})
        diodes = results[0][2]
        lines.append(f"Antenna diodes added from the SPEF: {diodes['top_diodes_added']} in the chip, "
                     f"{diodes['tile_diodes_added']} in the tiles.")
        lines.append(f"Pad nets bonded by abutment, which have no wire to extract: {len(bonded)}"
                     + (f" ({', '.join(bonded)})" if bonded else ""))
        lines.append("")
    lines.append("core_clk insertion from the core_clk pin in ns (late rise arrival, pad included), "
                 "and skew as the spread of those arrivals:")
    lines.append(f"{'mode':6s} {'corner':6s} " + " ".join(f"{tile + ' max':>12s}" for tile in TILES)
                 + f" {'SRAM min':>9s} {'SRAM max':>9s} {'chip skew':>10s} {'with SRAMs':>10s}")
    for mode, corner, figures in results:
        lines.append(f"{mode:6s} {corner:6s} " + " ".join(f"{figures[tile + '_max']:12.3f}" for tile in TILES)
                     + f" {figures['sram_min']:9.3f} {figures['sram_max']:9.3f} {figures['skew']:10.3f}"
                     f" {figures['skew_all']:10.3f}")
    for mode, corner, figures in results:
        lines.append(f"{mode} {corner}: latest tile sink {figures['tile_max_pin']}, "
                     f"{figures['chip_sinks']} registers from {figures['chip_min']:.3f} to {figures['chip_max']:.3f}")
    lines.append("")

    if args.clear_arcs:
        lines.append("Paths through asynchronous clears, clear arcs enabled (a record, not judged), "
                     "worst slack in ns:")
        lines.append(f"{'mode':6s} {'corner':6s} {'setup':>8s} {'hold':>8s} {'clear pins':>10s}")
        for mode, corner, figures in results:
            shown = ["none" if figures[key] is None else f"{figures[key]:.3f}"
                     for key in ("clear_setup", "clear_hold")]
            lines.append(f"{mode:6s} {corner:6s} {shown[0]:>8s} {shown[1]:>8s} {figures['clear_pins']:10d}")
        lines.append("")

    lines.append("Lane clocks in the func mode in ns (late arrivals): receive insertion from the lane clock pin to "
                 "each capture register at the edge it takes, split by edge below, and transmit pad times from the "
                 "launching tx_ref edge to the bond-side pins:")
    lines.append(f"{'corner':6s} {'group':12s} {'sinks':>5s} {'min':>8s} {'max':>8s} {'spread':>8s}  latest")
    edge_groups = [f"{lane}_{edge}" for lane in ("rx0", "rx1") for edge in ("rise", "fall")]
    for mode, corner, figures in results:
        if mode != "func":
            continue
        for group in LANE_GROUPS + [group for group in edge_groups if group + "_spread" in figures]:
            lines.append(f"{corner:6s} {group:12s} {figures[group + '_sinks']:5d} {figures[group + '_min']:8.3f} "
                         f"{figures[group + '_max']:8.3f} {figures[group + '_spread']:8.3f}  "
                         f"{figures[group + '_max_pin']}")
    lines.append("")

    # ------------------------------------------------------------------------
    # Verdicts
    # ------------------------------------------------------------------------

    marker = " (parasitics absent)" if args.no_parasitics else " (parasitics estimated)" if args.estimated else ""
    sessions = {(mode, corner): figures for mode, corner, figures in results}
    lines.append("Targets in the func mode, in ns:")
    lines.append(f"{'target':38s} {'corner':6s} {'figure':>8s} {'limit':>6s} {'margin':>8s}  verdict")
    misses = {}
    unmeasured = []
    for key, label, figure, group, limit, corners in TARGETS:
        for corner in corners:
            figures = sessions.get(("func", corner))
            if figures is None:
                lines.append(f"{label:38s} {corner:6s} {'-':>8s} {limit:6.2f} {'-':>8s}  FAIL not measured")
                unmeasured.append(f"{label} at {corner}")
                continue
            value = figures[figure]
            passed = value <= limit
            lines.append(f"{label:38s} {corner:6s} {value:8.3f} {limit:6.2f} {limit - value:8.3f}  "
                         f"{'PASS' if passed else 'FAIL'}")
            if passed:
                continue
            if figure.endswith("_max"):
                cause = f"at {figures[group + '_max_pin']}"
            else:
                cause = (f"from {figures[group + '_min_pin']} ({figures[group + '_min']:.3f}) "
                         f"to {figures[group + '_max_pin']} ({figures[group + '_max']:.3f})")
            misses.setdefault(key, []).append(f"{label} {value:.3f} ns at {corner} against {limit:.2f}, {cause}")
    lines.append("")

    if violated:
        lines.append(f"flat_timing: FAIL slack violated{marker}: {'; '.join(violated)}")
    else:
        lines.append(f"flat_timing: PASS every mode and corner meets setup and hold{marker}")
    if misses:
        lines.append(f"flat_timing: FAIL targets missed{marker}: {', '.join(misses)}")
        lines.append("Suggested rows for signoff/pending:")
        for key, texts in misses.items():
            lines.append(f"{key}  {'; '.join(texts)}{marker}")
    if unmeasured:
        lines.append(f"flat_timing: FAIL not measured without a func session at that corner: {', '.join(unmeasured)}")
    if not misses and not unmeasured:
        lines.append(f"flat_timing: PASS every clock and lane target met{marker}")
    failed = bool(violated or misses or unmeasured)
    lines.append("FLAT TIMING " + ("FAIL" if failed else "PASS"))

    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "summary.json"), "w") as handle:
        json.dump({"parasitics": parasitics, "estimated": args.estimated, "spef": spefs,
                   "passed": not failed, "misses": misses,
                   "sessions": [dict(figures, mode=mode, corner=corner) for mode, corner, figures in results]},
                  handle, indent=2)
    print("\n".join(lines))
    return 2 if unmeasured else 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
