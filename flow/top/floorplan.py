#!/usr/bin/env python3
# =============================================================================
# floorplan.py : chip die, core and tile positions from synthesis
# =============================================================================

import argparse
import math
import re
import tomllib
from pathlib import Path

# -----------------------------------------------------------------------------
# Targets and kit figures
# -----------------------------------------------------------------------------

UTILIZATION  = 0.50
SITE_WIDTH   = 0.48
ROW_HEIGHT   = 3.78
CORE_GRID    = 30.24         # whole rows and whole sites

# Pad ring, um: seal ring offset and bond pad, then the pad cell itself
IO_OFFSET    = 140.0
PAD_DEPTH    = 180.0
PAD_WIDTH    = 80.0
# Core supply ring and the escape of pad wires into the core
RING_SPACE   = 46.0

# Tile arrangement, um
CHANNEL      = 48.0          # plain channel between the tiles of a column
BAND         = 600.0         # central band between the tile columns
INNER_HALO   = 10.0          # keep-out along the interface edge
OUTER_HALO   = 20.0          # keep-out along the other edges

# Top cells grow by their scan twins, and then by port, repair, hold, tree
# and fence buffers: run C25 routed 363,076 um2 of cells on 222,704 um2 of
# scan netlist without synthesis buffers. A core sized from a 15% growth
# ended at 51.32%.
SCAN_TWINS = {
    "sg13g2_dfrbp_1":  "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2":  "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
ROUTED_GROWTH = 0.630

# Tile i is fed by input channel i. West tiles carry channels 0 and 1, east
# tiles 2 and 3, each column mirrored about its channel so that the north
# tile's interface pins face the same band as the south tile's.
TILES = [
    ("u_tile0", "west", "south", "R0"),
    ("u_tile1", "west", "north", "MX"),
    ("u_tile2", "east", "south", "MY"),
    ("u_tile3", "east", "north", "R180"),
]


def die_area_goal():
    limits = Path(__file__).resolve().parents[2] / "signoff" / "fce_top.limits.toml"
    with open(limits, "rb") as handle:
        goals = [goal["max"] for goal in tomllib.load(handle).get("goal", [])
                 if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1:
        raise SystemExit(f"floorplan.py: {limits} holds {len(goals)} die-area goals, not one")
    return goals[0]


def snap(value, grid):
    return round(value / grid) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def read_liberty_areas(path):
    areas = {}
    name = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*cell\s*\(\"?(\w+)\"?\)", line)
        if match:
            name = match.group(1)
        match = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
        if match and name and name not in areas:
            areas[name] = float(match.group(1))
    return areas


def read_tile_size(path):
    text = Path(path).read_text()
    match = re.search(r"MACRO\s+fce_tile\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S)
    if not match:
        raise SystemExit(f"floorplan.py: no fce_tile size in {path}")
    return float(match.group(1)), float(match.group(2))


def read_stat(path, unit_area):
    text = Path(path).read_text()
    cells = {}
    for count, name in re.findall(r"^\s+(\d+)\s+\d[0-9.E+-]*\s+((?:sg13g2_|fce_)\S+)$", text, re.M):
        cells[name] = (int(count), int(count) * unit_area.get(name, 0.0))
    if not cells:
        raise SystemExit(f"floorplan.py: no cell table in {path}")
    return cells


# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------

def derive(cells, unit_area, tile_size):
    tile_count = cells.get("fce_tile", (0, 0))[0]
    if tile_count != len(TILES):
        raise SystemExit(f"floorplan.py: expected {len(TILES)} tiles, found {tile_count}")

    pads = {name: count for name, (count, area) in cells.items() if name.startswith("sg13g2_IOPad")}
    logic = {name: value for name, value in cells.items()
             if name != "fce_tile" and not name.startswith("sg13g2_IOPad")}
    buffers = {name: value for name, value in logic.items() if name.startswith("sg13g2_buf_")}

    logic_area = sum(area for count, area in logic.values())
    buffer_area = sum(area for count, area in buffers.values())
    scan_area = sum(logic.get(flop, (0, 0))[0] * (unit_area[twin] - unit_area[flop])
                    for flop, twin in SCAN_TWINS.items())
    placed_area = (logic_area - buffer_area + scan_area) * (1 + ROUTED_GROWTH)

    tile_width, tile_height = tile_size
    tile_area = tile_count * tile_width * tile_height
    core = snap(math.sqrt((placed_area + tile_area) / UTILIZATION), CORE_GRID)
    margin = snap(IO_OFFSET + PAD_DEPTH + RING_SPACE, CORE_GRID)
    die = math.ceil(core + 2 * margin)

    # A core that rounds past the die-area goal gives up one grid step
    goal = die_area_goal()
    if die * die > goal:
        core -= CORE_GRID
        die = math.ceil(core + 2 * margin)
    if die * die > goal:
        raise SystemExit(f"floorplan.py: die of {die * die} um2 over the goal of {goal:.0f} um2")

    return {
        "cells": sum(count for count, area in logic.values()),
        "logic_cells": sum(count for name, (count, area) in logic.items()
                           if not re.match(r"sg13g2_(buf_|tie)", name)),
        "logic_area": logic_area - buffer_area,
        "buffer_area": buffer_area,
        "scan_area": scan_area,
        "placed_area": placed_area,
        "tile_area": tile_area,
        "tile_width": tile_width,
        "tile_height": tile_height,
        "core": core,
        "margin": margin,
        "die": die,
        "pads": sum(pads.values()),
        "ring_capacity": 4 * int((die - 2 * (IO_OFFSET + PAD_DEPTH)) // PAD_WIDTH),
    }


# -----------------------------------------------------------------------------
# Tiles, band and channels
# -----------------------------------------------------------------------------

def arrange(figures):
    core_x = core_y = figures["margin"]
    core = figures["core"]
    width = figures["tile_width"]
    height = figures["tile_height"]

    strip = snap_down((core - 2 * width - BAND) / 2, SITE_WIDTH)
    column_x = {"west": core_x + strip, "east": core_x + core - strip - width}
    column_x["east"] = core_x + snap_down(column_x["east"] - core_x, SITE_WIDTH)

    south_y = core_y + snap((core - 2 * height - CHANNEL) / 2, ROW_HEIGHT)
    north_y = core_y + snap_down(south_y + height + CHANNEL - core_y, ROW_HEIGHT)
    row_y = {"south": south_y, "north": north_y}

    placements = [(name, orient, column_x[column], row_y[row]) for name, column, row, orient in TILES]
    figures.update({
        "strip": strip,
        "band_x1": column_x["west"] + width,
        "band_x2": column_x["east"],
        "channel": north_y - south_y - height,
        "channel_y1": south_y + height,
        "channel_y2": north_y,
    })
    return placements


def write_outputs(out, figures, placements):
    die = figures["die"]
    margin = figures["margin"]
    core = figures["core"]

    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(f"{out}.mk").write_text(
        "# generated by flow/top/floorplan.py\n"
        f"export DIE_AREA  = 0 0 {die:.2f} {die:.2f}\n"
        f"export CORE_AREA = {margin:.2f} {margin:.2f} {margin + core:.2f} {margin + core:.2f}\n")

    lines = ["# generated by flow/top/floorplan.py"]
    for key, value in figures.items():
        lines.append(f"set ::top_geometry({key}) {value:.3f}")
    lines += [
        f"set ::top_geometry(inner_halo) {INNER_HALO}",
        f"set ::top_geometry(outer_halo) {OUTER_HALO}",
        f"set ::top_geometry(utilization) {UTILIZATION}",
        "set ::top_geometry(tiles) {",
    ]
    for name, orient, x, y in placements:
        lines.append(f"  {{{name} {orient} {x:.3f} {y:.3f}}}")
    lines.append("}")
    Path(f"{out}.tcl").write_text("\n".join(lines) + "\n")

    print(f"top cells {figures['cells']}, logic cells {figures['logic_cells']} (no buffers or ties)")
    print(f"top logic {figures['logic_area']:.0f} um2 (buffers {figures['buffer_area']:.0f} left out), "
          f"scan {figures['scan_area']:.0f}, placed estimate {figures['placed_area']:.0f}")
    print(f"tiles {figures['tile_area']:.0f} um2, "
          f"{figures['tile_width']:.2f} x {figures['tile_height']:.2f} um each")
    print(f"core {core:.2f} um square, die {die} um, strips {figures['strip']:.2f} um, "
          f"band {figures['band_x2'] - figures['band_x1']:.2f} um, channel {figures['channel']:.2f} um")
    print(f"pads {figures['pads']}, ring capacity {figures['ring_capacity']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", required=True, help="Yosys stat report of the synthesized chip")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty for unit areas")
    parser.add_argument("--tile-lef", required=True, help="abstract of fce_tile")
    parser.add_argument("--out", required=True, help="output stem for the .mk and .tcl files")
    args = parser.parse_args()

    unit_area = read_liberty_areas(args.liberty)
    figures = derive(read_stat(args.stat, unit_area), unit_area, read_tile_size(args.tile_lef))
    write_outputs(args.out, figures, arrange(figures))


if __name__ == "__main__":
    main()
