#!/usr/bin/env python3
# ============================================================================
# lane_timing.py : pin timing tables of the chip's interfaces
# ============================================================================

import argparse
import importlib.util
import os
import re
import shutil
import subprocess
import sys
import textwrap
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "lane_timing", "lane_timing.tcl")
FLAT_SCRIPT = os.path.join(ROOT, "scripts", "flat_timing", "flat_timing.tcl")
FLAT_MODULE = os.path.join(ROOT, "scripts", "flat_timing", "flat_timing.py")
PROVENANCE_MODULE = os.path.join(ROOT, "scripts", "lane_timing", "provenance.py")
SESSION_LIMIT_S = 3600
SPEF_NAMES = {"slow": "slow_1p08V_125C.spef", "fast": "fast_1p32V_m40C.spef"}
SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
LANES = [0, 1]
EDGES = ["rise", "fall"]
CHECKS = ["setup", "hold", "recovery", "removal"]
TOLERANCE = 0.0003      # ns, three roundings of the report's 4 digits


class CheckError(Exception):
    pass


def load_module(name, path):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def load_flat_timing():
    return load_module("flat_timing", FLAT_MODULE)


# ----------------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------------

NUMBER = r"(-?[0-9]+\.[0-9]{4})"
POINT = re.compile(r"^ *" + NUMBER + " +" + NUMBER + r" ([\^v ]) (\S.*)$")
TOTAL = re.compile(r"^ +" + NUMBER + r"   (data arrival time|data required time|slack \((?:MET|VIOLATED)\))$")
HEADER = re.compile(r"^ +Delay +Time +Description$")
RULE = re.compile(r"^-{20,}$")
START = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")
CONTINUED = re.compile(r"^ +\((.*)\)$")
GROUP = re.compile(r"^Path Group: (\S+)$")
TYPE = re.compile(r"^Path Type: (max|min)$")

CLOCK = re.compile(r"^clock (\S+?)('?) \((rise|fall) edge\)$")
LATENCY = re.compile(r"^clock (network delay \((propagated|ideal)\)|source latency)$")
CHECK = re.compile(r"^(library (setup|hold|recovery|removal) time|output external delay)$")
PORT = re.compile(r"^(\S+) \((in|out)\)$")
PIN = re.compile(r"^(\S+) \((\S+)\)$")


def parse_path(lines, where):
    """One path of report_checks -format full_clock_expanded -digits 4."""
    path = {"points": []}
    part = "head"
    time = None
    totals = []
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if part == "head":
            if match := START.match(line):
                detail = match.group(3)
                if detail is None and index < len(lines) and CONTINUED.match(lines[index]):
                    detail = CONTINUED.match(lines[index]).group(1)
                    index += 1
                path[match.group(1).lower()] = match.group(2)
                path[match.group(1).lower() + "_detail"] = detail or ""
            elif match := GROUP.match(line):
                path["group"] = match.group(1)
            elif match := TYPE.match(line):
                path["kind"] = match.group(1)
            elif HEADER.match(line):
                part = "launch"
            elif line.strip():
                raise CheckError(f"{where}: unparsed line '{line}'")
            continue
        if RULE.match(line) or not line.strip():
            continue
        if match := TOTAL.match(line):
            totals.append((match.group(2), float(match.group(1))))
            if match.group(2) == "data arrival time" and part == "launch":
                path["arrival"] = float(match.group(1))
                if time is None or abs(time - path["arrival"]) > TOLERANCE:
                    raise CheckError(f"{where}: data arrival {path['arrival']} does not end the launch path")
                part = "capture"
                time = None
            elif match.group(2) == "data required time" and part == "capture" and "required" not in path:
                path["required"] = float(match.group(1))
                if time is None or abs(time - path["required"]) > TOLERANCE:
                    raise CheckError(f"{where}: data required {path['required']} does not end the capture path")
                part = "summary"
            elif match.group(2).startswith("slack"):
                path["slack"] = float(match.group(1))
                part = "done"
            elif part != "summary":
                raise CheckError(f"{where}: '{line.strip()}' out of place")
            continue
        match = POINT.match(line)
        if not match or part not in ("launch", "capture"):
            raise CheckError(f"{where}: unparsed line '{line}'")
        delay, at, transition, text = float(match.group(1)), float(match.group(2)), match.group(3), match.group(4)

        # Every point adds its delay to the time before it
        if clock := CLOCK.match(text):
            if time is not None:
                raise CheckError(f"{where}: second clock edge in one half of the path")
            edge = clock.group(3)
            if clock.group(2):
                edge = "fall" if edge == "rise" else "rise"
            prefix = "launch" if part == "launch" else "capture"
            path[prefix + "_clock"] = clock.group(1)
            path[prefix + "_edge"] = edge
            path[prefix + "_time"] = at
            if abs(delay - at) > TOLERANCE:
                raise CheckError(f"{where}: clock edge at {at} with delay {delay}")
            time = at
            continue
        if time is None:
            raise CheckError(f"{where}: point before the clock edge: '{line}'")
        if abs(time + delay - at) > TOLERANCE:
            raise CheckError(f"{where}: {time:.4f} + {delay:.4f} is not {at:.4f} in '{line}'")
        time = at
        if LATENCY.match(text):
            continue
        if text == "input external delay":
            path["input_at"] = at
        elif text == "clock uncertainty":
            path["uncertainty"] = delay
        elif text == "clock reconvergence pessimism":
            path["crpr"] = delay
        elif check := CHECK.match(text):
            path["check"] = check.group(2) or "output"
            path["check_value"] = delay
        elif PORT.match(text) or PIN.match(text):
            if part == "launch":
                path["end_transition"] = transition
            elif "uncertainty" not in path and "check" not in path:
                path["capture_at"] = at
        else:
            raise CheckError(f"{where}: unparsed line '{line}'")

    needed = ["startpoint", "endpoint", "group", "kind", "launch_clock", "launch_time", "arrival",
              "capture_clock", "capture_time", "uncertainty", "check", "required", "slack"]
    missing = [key for key in needed if key not in path]
    if missing:
        raise CheckError(f"{where}: no {', '.join(missing)} in the path")
    expected = path["required"] - path["arrival"] if path["kind"] == "max" else path["arrival"] - path["required"]
    if abs(expected - path["slack"]) > TOLERANCE:
        raise CheckError(f"{where}: slack {path['slack']} against required and arrival {expected:.4f}")
    path.setdefault("crpr", 0.0)
    path.setdefault("capture_at", path["capture_time"])
    path["margin"] = path["slack"] + abs(path["uncertainty"])
    return path


def parse_section(lines, where):
    if any(line.strip() == "No paths found." for line in lines):
        raise CheckError(f"{where}: no paths found")
    blocks = []
    for line in lines:
        if line.startswith("Startpoint: "):
            blocks.append([])
        if not blocks:
            if line.strip():
                raise CheckError(f"{where}: unparsed line '{line}'")
            continue
        blocks[-1].append(line)
    if not blocks:
        raise CheckError(f"{where}: empty report")
    return [parse_path(block, f"{where} path {number}") for number, block in enumerate(blocks, start=1)]


# ----------------------------------------------------------------------------
# Session log
# ----------------------------------------------------------------------------

VALUE = r"(-?[0-9]+\.[0-9]+)"
LOG_PATTERNS = [
    ("lane_timing: ", re.compile(
        r"^lane_timing: (begin|end) (rx[01]|tx[01]|spi|scan) (\S+) (max|min)$"
        r"|^lane_timing: mode (func|shift) corner (slow|fast)$"
        r"|^lane_timing: capture (rx[01]) (rise|fall) (\S+) " + VALUE + "$"
        r"|^lane_timing: pad_time (tx[01]) (\S+) (\S+) (rise|fall) " + VALUE + "$"
        r"|^lane_timing: done$")),
    ("flat_timing: ", re.compile(
        r"^flat_timing: (unannotated drivers ([0-9]+) loaded ([0-9]+) partial ([0-9]+) bonded ([0-9]+) unloaded"
        r"|bonded pad net at \S+"
        r"|(top|tile) antenna diodes ([0-9]+) in the SPEF ([0-9]+) added)$")),
    ("Found", re.compile(r"^Found ([0-9]+) (partially )?unannotated drivers\.$")),
]


# Sections that every session must hold, by mode
def expected_sections(mode):
    kinds = ["max", "min"]
    if mode == "shift":
        ports = [("scan", f"scan_in[{index}]") for index in range(12)]
        ports += [("scan", f"scan_out[{index}]") for index in range(12)]
    else:
        ports = []
        for lane in LANES:
            ports += [(f"rx{lane}", f"rx{lane}_frame")] + [(f"rx{lane}", f"rx{lane}_data[{bit}]") for bit in range(4)]
            ports += [(f"tx{lane}", f"tx{lane}_frame")] + [(f"tx{lane}", f"tx{lane}_data[{bit}]") for bit in range(4)]
        ports += [("spi", "spi_mosi"), ("spi", "spi_cs_n"), ("spi", "spi_miso")]
    return [(name, port, kind) for name, port in ports for kind in kinds]


def parse_session(log_path, mode, corner):
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    session = {"paths": {}, "captures": [], "pad_times": [], "done": False}
    section = None
    body = []
    for line in lines:
        if re.match(r"^(Error|\[ERROR)", line) or re.search(r"(lane|flat)_timing: error", line):
            raise CheckError(f"{log_path}: {line.strip()}")
        if re.match(r"^Warning", line) and re.search(r"not found|no .*object|unannotated|not annotated", line):
            raise CheckError(f"{log_path}: {line.strip()}")
        if section is not None and not line.startswith("lane_timing: end "):
            body.append(line)
            continue
        for prefix, pattern in LOG_PATTERNS:
            if line.startswith(prefix):
                break
        else:
            continue
        match = pattern.match(line)
        if not match:
            raise CheckError(f"{log_path}: unparsed line '{line}'")
        words = line.split()
        if line.startswith("lane_timing: begin "):
            section = tuple(words[2:5])
            body = []
        elif line.startswith("lane_timing: end "):
            if section != tuple(words[2:5]):
                raise CheckError(f"{log_path}: section {' '.join(words[2:5])} ends, {section} was open")
            where = f"{os.path.basename(log_path)} {' '.join(section)}"
            session["paths"][section] = parse_section(body, where)
            section = None
        elif line.startswith("lane_timing: mode "):
            session["mode"], session["corner"] = words[2], words[4]
        elif line.startswith("lane_timing: capture "):
            session["captures"].append({"lane": words[2], "edge": words[3], "pin": words[4],
                                        "arrival": float(words[5])})
        elif line.startswith("lane_timing: pad_time "):
            session["pad_times"].append({"lane": words[2], "port": words[3], "clock": words[4],
                                         "transition": words[5], "arrival": float(words[6])})
        elif line == "lane_timing: done":
            session["done"] = True
        elif line.startswith("flat_timing: unannotated drivers "):
            loaded, partial = int(match.group(2)), int(match.group(3))
            session["unannotated"] = loaded + partial
        elif diodes := re.match(r"^flat_timing: (top|tile) antenna diodes", line):
            session[diodes.group(1) + "_diodes"] = True
    if section is not None:
        raise CheckError(f"{log_path}: section {' '.join(section)} never ends")
    if not session["done"]:
        raise CheckError(f"{log_path}: the session did not finish")
    missing = [" ".join(key) for key in expected_sections(mode) if key not in session["paths"]]
    if missing:
        raise CheckError(f"{log_path}: no section {', '.join(missing)} in the report")
    if mode == "func":
        for lane in LANES:
            if not any(capture["lane"] == f"rx{lane}" for capture in session["captures"]):
                raise CheckError(f"{log_path}: no rx{lane} capture registers in the report")
            if not any(pad["lane"] == f"tx{lane}" for pad in session["pad_times"]):
                raise CheckError(f"{log_path}: no tx{lane} pad times in the report")
    if (session.get("mode"), session.get("corner")) != (mode, corner):
        raise CheckError(f"{log_path}: session of {session.get('mode')} {session.get('corner')}, "
                         f"{mode} {corner} was asked for")
    for key in ("unannotated", "top_diodes", "tile_diodes"):
        if key not in session:
            raise CheckError(f"{log_path}: no {key.replace('_', ' ')} report")
    if session["unannotated"] > 0:
        raise CheckError(f"{log_path}: {session['unannotated']} drivers with loads lack parasitics")
    return session


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def paths_of(session, interface, kind=None, port=None):
    return [path for (name, section_port, section_kind), paths in session["paths"].items()
            for path in paths
            if name == interface and (kind is None or section_kind == kind)
            and (port is None or section_port == port)]


def input_figures(path):
    # Setup and hold that the pin needs against its capture edge, and what is
    # left of the window that the constraints give at the pin
    if "input_at" not in path:
        raise CheckError(f"path from {path['startpoint']} has no input delay")
    if path["kind"] == "max":
        window = path["capture_time"] - path["input_at"]
    else:
        window = path["input_at"] - path["capture_time"]
    return {"window": window, "need": window - path["margin"], "margin": path["margin"]}


def worst(rows, key, where, largest=True):
    if not rows:
        raise CheckError(f"no paths for {where}")
    return max(rows, key=lambda row: row[key]) if largest else min(rows, key=lambda row: row[key])


def receive_figures(session, lane):
    lane_name = f"rx{lane}"
    captures = [capture for capture in session["captures"] if capture["lane"] == lane_name]
    if not captures:
        raise CheckError(f"no {lane_name} capture registers in the report")
    rows = {}
    for edge in EDGES:
        row = {"edge": edge}
        for kind, label in (("max", "setup"), ("min", "hold")):
            figures = [dict(input_figures(path), pin=path["startpoint"]) for path in paths_of(session, lane_name, kind)
                       if path["capture_edge"] == edge]
            chosen = worst(figures, "need", f"{lane_name} {label} at the {edge} edge")
            row[label] = chosen
        sinks = [capture for capture in captures if capture["edge"] == edge]
        if not sinks:
            raise CheckError(f"no {lane_name} capture register on the {edge} edge")
        row["insertion_min"] = min(sink["arrival"] for sink in sinks)
        row["insertion_max"] = max(sink["arrival"] for sink in sinks)
        row["spread"] = row["insertion_max"] - row["insertion_min"]
        row["sinks"] = len(sinks)
        rows[edge] = row
    arrivals = [capture["arrival"] for capture in captures]
    return rows, max(arrivals) - min(arrivals), len(captures)


def transmit_figures(session, lane):
    lane_name = f"tx{lane}"
    ports = sorted({port for (name, port, _) in session["paths"] if name == lane_name}, key=port_order)
    if not ports:
        raise CheckError(f"no {lane_name} reports")
    rows = []
    for port in ports:
        for edge in EDGES:
            row = {"port": port, "edge": edge}
            for kind, key, largest in (("max", "latest", True), ("min", "earliest", False)):
                changes = []
                for path in paths_of(session, lane_name, kind, port):
                    if path["capture_edge"] != edge:
                        continue
                    if path["check"] != "output":
                        raise CheckError(f"{lane_name} path to {port} ends in a {path['check']} check")
                    change = path["arrival"] - path["capture_at"] - path["crpr"]
                    valid = -change if kind == "max" else change
                    if abs(valid - abs(path["check_value"]) - path["margin"]) > TOLERANCE:
                        raise CheckError(f"{lane_name} {port} {edge}: valid time {valid:.4f} and slack "
                                         f"{path['slack']:.4f} disagree")
                    changes.append({"change": change, "needed": abs(path["check_value"])})
                chosen = worst(changes, "change", f"{lane_name} {port} {kind} at the {edge} edge", largest)
                row[key] = chosen["change"]
                row[key + "_needed"] = chosen["needed"]
            rows.append(row)

    pad_times = [pad for pad in session["pad_times"] if pad["lane"] == lane_name]
    for port in {pad["port"] for pad in pad_times}:
        if sorted(pad["transition"] for pad in pad_times if pad["port"] == port) != ["fall", "rise"]:
            raise CheckError(f"port {port} lacks a rising or a falling pad time")
    if not pad_times:
        raise CheckError(f"no {lane_name} pad times in the report")
    arrivals = [pad["arrival"] for pad in pad_times]
    summary = {
        "before": min(-row["latest"] for row in rows),
        "after": min(row["earliest"] for row in rows),
        "needed": max(max(row["latest_needed"], row["earliest_needed"]) for row in rows),
        "spread": max(arrivals) - min(arrivals),
        "pads": len(pad_times),
    }
    return rows, summary


def output_figures(path):
    # Clock to output from the launching edge at its pin, and the time that
    # the constraints allow for it
    tco = path["arrival"] - path["launch_time"]
    allowed = tco + path["margin"] if path["kind"] == "max" else tco - path["margin"]
    return {"tco": tco, "allowed": allowed, "margin": path["margin"]}


def port_order(name):
    match = re.match(r"^(.*?)(?:\[([0-9]+)\])?$", name)
    return (match.group(1), int(match.group(2) or -1))


def input_order(key):
    port, clock, edge, check = key
    return (port_order(port), clock, EDGES.index(edge), CHECKS.index(check))


def output_order(key):
    clock, edge, kind = key
    return (clock, EDGES.index(edge), kind != "max")


def port_range(ports):
    names = sorted(set(ports), key=port_order)
    bases = {port_order(name)[0] for name in names}
    indices = [port_order(name)[1] for name in names]
    if len(bases) == 1 and len(names) > 1 and -1 not in indices \
            and indices == list(range(indices[0], indices[0] + len(indices))):
        return f"{bases.pop()}[{indices[-1]}:{indices[0]}]"
    return ", ".join(names)


def pin_rows(session, interface):
    """Inputs by port, check and edge, outputs by port group and clock."""
    inputs = {}
    outputs = {}
    for (name, port, kind), paths in session["paths"].items():
        if name != interface:
            continue
        for path in paths:
            if path["startpoint"] == port:
                key = (port, path["capture_clock"], path["capture_edge"], path["check"])
                inputs.setdefault(key, []).append(input_figures(path))
            elif path["endpoint"] == port:
                key = (path["launch_clock"], path["launch_edge"], kind)
                outputs.setdefault(key, []).append(dict(output_figures(path), port=port))
            else:
                raise CheckError(f"{interface} path from {path['startpoint']} to {path['endpoint']} "
                                 f"passes no port of section {port}")
    return inputs, outputs


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def run_session(args, mode, corner, diodes):
    log_path = os.path.join(args.out, f"{mode}_{corner}.log")
    environment = dict(os.environ)
    environment.update({
        "FCE_MODE": mode,
        "LANE_CORNER": corner,
        "LANE_TOP_NETLIST": os.path.abspath(args.top),
        "LANE_TILE_NETLIST": os.path.abspath(args.tile),
        "LANE_TOP_SPEF": os.path.abspath(os.path.join(args.top_parasitics, SPEF_NAMES[corner])),
        "LANE_TILE_SPEF": os.path.abspath(os.path.join(args.tile_parasitics, SPEF_NAMES[corner])),
        "LANE_TOP_DIODES": diodes[("top", corner)],
        "LANE_TILE_DIODES": diodes[("tile", corner)],
        "LANE_SDC": os.path.abspath(args.sdc),
        "LANE_FLAT_SCRIPT": FLAT_SCRIPT,
    })
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", SCRIPT],
                                    cwd=ROOT, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return mode, corner, log_path, f"timed out after {args.timeout} s"
    return mode, corner, log_path, status


# The commit, with the tracked files changed since. Rows that the given
# sign-off runs recorded in runs/signoff.csv are named apart from them.
def git_commit(args):
    provenance = load_module("provenance", PROVENANCE_MODULE)
    labels = [label for label in (args.top_signoff, args.tile_signoff) if label != "unrecorded"]
    runs = f"sign-off runs {' and '.join(labels)}" if labels else "the sign-off runs read here"
    try:
        return provenance.describe(*provenance.state(ROOT, args.signoff_reports), runs=runs)
    except provenance.ProvenanceError as error:
        raise CheckError(f"cannot read the checkout's state: {error}")


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def ns(value):
    return f"{value:+.3f}" if value is not None else "-"


class Document:
    def __init__(self, first_table):
        self.lines = []
        self.number = first_table

    def text(self, paragraph):
        self.lines += textwrap.wrap(paragraph, 78, break_on_hyphens=False) + [""]

    def table(self, title, header, rows, intro):
        self.text(intro.replace("{table}", f"Table {self.number}"))
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
        rule = "   " + "  ".join("=" * width for width in widths)
        self.lines.append(f".. table:: Table {self.number}. {title}")
        self.lines.append("")
        self.lines.append(rule)
        self.lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
        self.lines.append(rule)
        for row in rows:
            self.lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        self.lines.append(rule)
        self.lines.append("")
        self.number += 1


def write_tables(args, results, commit):
    document = Document(args.first_table)
    document.lines += [
        ".. Generated by scripts/lane_timing/lane_timing.py. Rerun the script",
        "   rather than edit these tables.",
        "",
    ]
    source = (f"chip run {args.top_run} ({args.top_commit}) and tile run {args.tile_run} "
              f"({args.tile_commit}), with the sign-off parasitics of runs {args.top_signoff} and "
              f"{args.tile_signoff}")
    document.text(
        f"These tables come from the final netlists of {source}, timed flat by the lane timing script "
        f"(scripts/lane_timing/lane_timing.py at {commit}) with 5% on-chip variation and the constraints "
        "of each mode. Times are in ns at the bond pads, against the clock at its own pad, and the package "
        "is not included. Margins include the on-chip variation but not the clock uncertainty of the "
        "constraints, which sign-off takes from them as well.")

    # Receive lanes
    rows = []
    for lane in LANES:
        for corner in args.corners:
            figures, spread, sinks = results[("func", corner)]["rx"][lane]
            for edge in EDGES:
                row = figures[edge]
                rows.append([f"rx{lane}", corner, edge,
                             ns(row["setup"]["need"]), ns(row["hold"]["need"]),
                             ns(row["setup"]["margin"]), ns(row["hold"]["margin"]),
                             f"{row['insertion_min']:.3f}", f"{row['insertion_max']:.3f}",
                             f"{row['spread']:.3f}", f"{spread:.3f}"])
    window = {round(results[("func", corner)]["rx"][lane][0][edge][kind]["window"], 2)
              for lane in LANES for corner in args.corners for edge in EDGES for kind in ("setup", "hold")}
    document.table(
        "Receive lane timing at the pins",
        ["Lane", "Corner", "Edge", "Setup", "Hold", "Setup margin", "Hold margin",
         "Insertion min", "Insertion max", "Edge spread", "Lane spread"],
        rows,
        "{table} gives the setup and hold that the data and frame pins of each receive lane need "
        "against each edge of the lane clock, the worst pin of the lane counted. The margins are what "
        f"remains of the {' and '.join(f'{value:.2f}' for value in sorted(window))} ns window either "
        "side of the edge. Insertion is the late arrival of the edge at the capture registers that take "
        "it, and the spreads are taken over those registers and over all capture registers of the lane.")

    # Transmit lanes, pin by pin, then the lane windows
    for lane in LANES:
        rows = []
        per_corner = {corner: results[("func", corner)]["tx"][lane][0] for corner in args.corners}
        for index, row in enumerate(per_corner[args.corners[0]]):
            cells = [row["port"], f"tx{lane}_clk {row['edge']}"]
            for corner in args.corners:
                other = per_corner[corner][index]
                if (other["port"], other["edge"]) != (row["port"], row["edge"]):
                    raise CheckError(f"tx{lane} rows differ between corners")
                cells += [ns(other["latest"]), ns(other["earliest"])]
            rows.append(cells)
        header = ["Pin", "Clock edge"]
        for corner in args.corners:
            header += [f"Latest ({corner})", f"Earliest ({corner})"]
        document.table(
            f"Transmit lane {lane} changes against tx{lane}_clk",
            header, rows,
            "{table} gives, for each edge of the forwarded clock " + f"tx{lane}_clk" + ", the latest change "
            "of each data and frame pin before the edge and its earliest change after it, both measured "
            "from the edge at the clock pin into the board load.")

    rows = []
    for lane in LANES:
        for corner in args.corners:
            summary = results[("func", corner)]["tx"][lane][1]
            rows.append([f"tx{lane}", corner, f"{summary['before']:.3f}", f"{summary['after']:.3f}",
                         f"{summary['needed']:.3f}",
                         ns(min(summary["before"], summary["after"]) - summary["needed"]),
                         f"{summary['spread']:.3f}"])
    document.table(
        "Transmit lane windows",
        ["Lane", "Corner", "Valid before", "Valid after", "Needed", "Margin", "Pad-time spread"],
        rows,
        "{table} gives the shortest time for which the data and frame pins of each transmit lane stay "
        "valid before and after a forwarded clock edge, against the time that the board needs either "
        "side. The pad-time spread is taken over the late arrivals of both transitions of every data, "
        "frame and clock pin of the lane, each counted from the tx_ref edge that launched it.")

    # SPI and scan
    for interface, mode, title in (("spi", "func", "SPI pin timing"), ("scan", "shift", "Scan pin timing")):
        rows = []
        keys = None
        per_corner = {}
        for corner in args.corners:
            inputs, outputs = results[(mode, corner)][interface]
            per_corner[corner] = (inputs, outputs)
            if keys is None:
                keys = (sorted(inputs, key=input_order), sorted(outputs, key=output_order))
            elif (sorted(inputs, key=input_order), sorted(outputs, key=output_order)) != keys:
                raise CheckError(f"{interface} checks differ between corners")
        groups = {}
        for key in keys[0]:
            port, clock, edge, check = key
            group = (port.split("[")[0], clock, edge, check)
            groups.setdefault(group, []).append(key)
        for (base, clock, edge, label), members in groups.items():
            cells = [port_range([member[0] for member in members]), f"{label}, {clock} {edge}"]
            for corner in args.corners:
                figures = [figure for member in members for figure in per_corner[corner][0][member]]
                chosen = worst(figures, "need", f"{base} {label}")
                cells += [ns(chosen["need"]), ns(chosen["margin"])]
            rows.append(cells)
        for key in keys[1]:
            clock, edge, kind = key
            ports = [figure["port"] for figure in per_corner[args.corners[0]][1][key]]
            label = "valid after" if kind == "max" else "held after"
            cells = [port_range(ports), f"{label} {clock} {edge}"]
            for corner in args.corners:
                figures = per_corner[corner][1][key]
                chosen = worst(figures, "tco", f"{clock} {kind}", largest=(kind == "max"))
                cells += [ns(chosen["tco"]), ns(chosen["margin"])]
            rows.append(cells)
        header = ["Pins", "Check"]
        for corner in args.corners:
            header += [f"Time ({corner})", f"Margin ({corner})"]
        intro = ("{table} gives the setup and hold (or recovery and removal) that the inputs need against "
                 "the clock edge that checks them, and the latest (valid after) and earliest (held after) "
                 "change of the outputs after the clock edge that launches them. Margins are taken against "
                 "the windows of the constraints")
        intro += " in the func mode." if mode == "func" else " in the shift mode, where every clock runs at 25 MHz."
        document.table(title, header, rows, intro)

    return "\n".join(document.lines).rstrip() + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="final chip netlist")
    parser.add_argument("--tile", required=True, help="final tile netlist")
    parser.add_argument("--top-parasitics", required=True, help="sign-off parasitics folder of the chip")
    parser.add_argument("--tile-parasitics", required=True, help="sign-off parasitics folder of the tile")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "fce_top.sdc"))
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=float, default=SESSION_LIMIT_S, help="seconds a session")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "lane_timing"))
    parser.add_argument("--rst", help="tables file, OUT/lane_timing.rst unless given")
    parser.add_argument("--logs", action="store_true", help="parse the session logs in OUT again, run nothing")
    parser.add_argument("--first-table", type=int, default=1)
    parser.add_argument("--top-run", default="unrecorded")
    parser.add_argument("--top-commit", default="unrecorded")
    parser.add_argument("--tile-run", default="unrecorded")
    parser.add_argument("--tile-commit", default="unrecorded")
    parser.add_argument("--top-signoff", default="unrecorded")
    parser.add_argument("--tile-signoff", default="unrecorded")
    parser.add_argument("--signoff-reports", nargs="*", default=[],
                        help="report.json of the sign-off runs whose figures runs/signoff.csv may hold")
    args = parser.parse_args()
    args.corners = args.corners.split(",")

    try:
        for corner in args.corners:
            if corner not in SPEF_NAMES:
                raise CheckError(f"unknown corner {corner}")
        sessions = [(mode, corner) for mode, corner in SESSIONS if corner in args.corners]
        if args.logs:
            runs = [(mode, corner, os.path.join(args.out, f"{mode}_{corner}.log"), 0) for mode, corner in sessions]
            for _, _, log_path, _ in runs:
                if not os.path.isfile(log_path):
                    raise CheckError(f"missing file {log_path}")
        else:
            if shutil.which("sta") is None:
                raise CheckError("sta not found")
            if "PDK_ROOT" not in os.environ:
                raise CheckError("PDK_ROOT is not set")
            spefs = [os.path.join(folder, SPEF_NAMES[corner])
                     for folder in (args.top_parasitics, args.tile_parasitics) for corner in args.corners]
            for path in [args.top, args.tile, args.sdc, SCRIPT, FLAT_SCRIPT, FLAT_MODULE] + spefs:
                if not os.path.isfile(path):
                    raise CheckError(f"missing file {path}")
            os.makedirs(args.out, exist_ok=True)

            # Antenna diodes of each SPEF, listed by the flat timing script
            flat_timing = load_flat_timing()
            diodes = {}
            for level, folder in (("top", args.top_parasitics), ("tile", args.tile_parasitics)):
                for corner in args.corners:
                    list_path = os.path.abspath(os.path.join(args.out, f"diodes_{level}_{corner}.txt"))
                    try:
                        flat_timing.list_diodes(os.path.join(folder, SPEF_NAMES[corner]), list_path)
                    except flat_timing.CheckError as error:
                        raise CheckError(str(error))
                    diodes[(level, corner)] = list_path

            with ThreadPoolExecutor(max_workers=args.threads) as pool:
                runs = list(pool.map(lambda pair: run_session(args, *pair, diodes), sessions))

        commit = git_commit(args)
        results = {}
        for mode, corner, log_path, status in runs:
            if isinstance(status, str):
                raise CheckError(f"sta {mode} {corner} {status}, see {log_path}")
            if status != 0:
                raise CheckError(f"sta {mode} {corner} ended with status {status}, see {log_path}")
            session = parse_session(log_path, mode, corner)
            if mode == "func":
                results[(mode, corner)] = {
                    "rx": {lane: receive_figures(session, lane) for lane in LANES},
                    "tx": {lane: transmit_figures(session, lane) for lane in LANES},
                    "spi": pin_rows(session, "spi"),
                }
            else:
                results[(mode, corner)] = {"scan": pin_rows(session, "scan")}
        for mode, corner in sessions:
            if (mode, corner) not in results:
                raise CheckError(f"no {mode} {corner} session")

        text = write_tables(args, results, commit)
    except (CheckError, OSError) as error:
        print(f"lane_timing: FAIL {error}")
        return 2

    rst_path = args.rst or os.path.join(args.out, "lane_timing.rst")
    with open(rst_path, "w") as handle:
        handle.write(text)
    print(text)
    print(f"lane_timing: PASS tables written to {rst_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
