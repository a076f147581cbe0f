#!/usr/bin/env python3
# =============================================================================
# floorplan.py : tile core size and macro stack from synthesis
# =============================================================================

import argparse
import math
import re
import tomllib
from pathlib import Path

# -----------------------------------------------------------------------------
# Targets and kit figures
# -----------------------------------------------------------------------------

UTILIZATION   = 0.53
ASPECT        = 1.5          # height over width, long edges upright
SITE_WIDTH    = 0.48
ROW_HEIGHT    = 3.78
MARGIN_X      = 10.08        # core inset from the tile edge, on the site grid
MARGIN_Y      = 11.34        # and on the row grid
SCAN_GROWTH   = {            # scan twin area minus plain flop area, um2
    "sg13g2_dfrbp_1":   68.9472 - 52.6176,
    "sg13g2_dfrbp_2":   0.0,
    "sg13g2_dfrbpq_1":  63.5040 - 48.9888,
    "sg13g2_dfrbpq_2":  72.5760 - 50.8032,
}
# Growth from the scan netlist without synthesis buffers to the routed tile:
# run T15 ended with 471,329 um2 of cells on 370,090 um2 (placement repair
# 31,260, clock tree 39,285, hold 4,703, wall crossings 4,971, port and ECO
# buffers 1,439 and sizing). Placement alone had grown it by 11%, and a core
# sized from that ended at 57.48%.
ROUTED_GROWTH = 0.2736
# Of which after placement: T15 placed 419,552 um2 of those cells
GROWTH_AFTER_PLACEMENT = 0.1234

BANK = "RM_IHPSG13_2P_256x32_c2_bm_bist"
COEF = "RM_IHPSG13_1P_64x64_c2_bm_bist"
MACRO_SIZE = {BANK: (702.83, 136.97), COEF: (784.48, 64.36)}

# Keep-outs, um
PIN_HALO      = 12.0         # pin edge, facing the lane logic
EAST_HALO     = 10.0         # east edge, facing the channel
WALL_GAP      = 7.56         # between coefficient RAM 1 and bank 0, back to back
BANK_BAND     = 100.0        # between the two banks, whose pins face it
TRACK_Y       = 0.42
PIN_SPAN      = 660.0        # ports in a band this tall at mid height


def die_area_goal():
    limits = Path(__file__).resolve().parents[2] / "signoff" / "fce_tile.limits.toml"
    with open(limits, "rb") as handle:
        goals = [goal["max"] for goal in tomllib.load(handle).get("goal", [])
                 if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1:
        raise SystemExit(f"floorplan.py: {limits} holds {len(goals)} die-area goals, not one")
    return goals[0]


def snap(value, grid):
    return round(value / grid) * grid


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


def read_stat(path, unit_area):
    text = Path(path).read_text()
    total = re.search(r"Chip area for module '\\?fce_tile': ([0-9.]+)", text)
    if not total:
        raise SystemExit(f"floorplan.py: no chip area in {path}")
    cells = {}
    for count, name in re.findall(r"^\s+(\d+)\s+\d[0-9.E+-]*\s+((?:sg13g2_|RM_)\S+)$", text, re.M):
        area = MACRO_SIZE[name][0] * MACRO_SIZE[name][1] if name in MACRO_SIZE else unit_area[name]
        cells[name] = (int(count), int(count) * area)
    if not cells:
        raise SystemExit(f"floorplan.py: no cell table in {path}")
    return float(total.group(1)), cells


def derive(total, cells):
    macro_area = sum(area for name, (count, area) in cells.items() if name in MACRO_SIZE)
    macro_count = {name: cells.get(name, (0, 0))[0] for name in MACRO_SIZE}
    if macro_count != {BANK: 2, COEF: 2}:
        raise SystemExit(f"floorplan.py: expected two banks and two coefficient RAMs, found {macro_count}")

    buffer_area = sum(area for name, (count, area) in cells.items() if name.startswith("sg13g2_buf_"))
    logic_area = total - macro_area - buffer_area
    scan_area = sum(cells.get(name, (0, 0))[0] * growth for name, growth in SCAN_GROWTH.items())
    placed_area = (logic_area + scan_area) * (1 + ROUTED_GROWTH)

    core_area = (placed_area + macro_area) / UTILIZATION
    width = snap(math.sqrt(core_area / ASPECT), SITE_WIDTH)
    height = snap(width * ASPECT, ROW_HEIGHT)

    # A core that rounds past the die-area goal gives up up to eight sites
    # of width, under 0.2 points of utilization
    goal = die_area_goal()
    for step in range(8):
        if (width + 2 * MARGIN_X) * (height + 2 * MARGIN_Y) <= goal:
            break
        width -= SITE_WIDTH
        height = snap(width * ASPECT, ROW_HEIGHT)
    die_area = (width + 2 * MARGIN_X) * (height + 2 * MARGIN_Y)
    if die_area > goal:
        raise SystemExit(f"floorplan.py: die of {die_area:.0f} um2 over the goal of {goal:.0f} um2")
    return {
        "cells": sum(count for name, (count, area) in cells.items() if name not in MACRO_SIZE),
        "logic_cells": sum(count for name, (count, area) in cells.items()
                           if name not in MACRO_SIZE and not re.match(r"sg13g2_(buf_|tie)", name)),
        "logic_area": logic_area,
        "buffer_area": buffer_area,
        "scan_area": scan_area,
        "placed_area": placed_area,
        "macro_area": macro_area,
        "core_width": width,
        "core_height": height,
    }


def macro_stack(core_x, core_y, width, height):
    bank_height = MACRO_SIZE[BANK][1]
    coef_height = MACRO_SIZE[COEF][1]
    top = core_y + height
    bank1_y = top - bank_height
    bank0_y = snap(bank1_y - BANK_BAND - bank_height, TRACK_Y)
    coef1_y = snap(bank0_y - WALL_GAP - coef_height, TRACK_Y)

    # South to north, all against the west edge. Both coefficient RAMs face
    # the lanes, and both banks face the band between them.
    return [
        ("coef", 0, "MX", core_x, core_y),
        ("coef", 1, "R0", core_x, coef1_y),
        ("bank", 0, "MX", core_x, bank0_y),
        ("bank", 1, "R0", core_x, bank1_y),
    ]


def pin_middle(core_y, height):
    """Mid height of the lane logic between the two coefficient RAMs."""
    stack = macro_stack(MARGIN_X, core_y, 0.0, height)
    south = core_y + MACRO_SIZE[COEF][1] + PIN_HALO
    north = stack[1][4] - PIN_HALO
    return (south + north) / 2


def write_outputs(out, figures):
    width = figures["core_width"]
    height = figures["core_height"]
    core_x = MARGIN_X
    core_y = MARGIN_Y
    die_x = width + 2 * MARGIN_X
    die_y = height + 2 * MARGIN_Y

    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(f"{out}.mk").write_text(
        "# generated by flow/tile/floorplan.py\n"
        f"export DIE_AREA  = 0 0 {die_x:.2f} {die_y:.2f}\n"
        f"export CORE_AREA = {core_x:.2f} {core_y:.2f} {core_x + width:.2f} {core_y + height:.2f}\n")

    lines = ["# generated by flow/tile/floorplan.py"]
    for key, value in figures.items():
        lines.append(f"set ::tile_geometry({key}) {value:.2f}")
    lines += [
        f"set ::tile_geometry(pin_halo)  {PIN_HALO}",
        f"set ::tile_geometry(east_halo) {EAST_HALO}",
        f"set ::tile_geometry(wall_gap)  {WALL_GAP}",
        f"set ::tile_geometry(pin_middle) {pin_middle(core_y, height):.2f}",
        f"set ::tile_geometry(pin_span)  {PIN_SPAN}",
        f"set ::tile_geometry(utilization) {UTILIZATION}",
        "set ::tile_geometry(stack) {",
    ]
    for kind, index, orient, x, y in macro_stack(core_x, core_y, width, height):
        lines.append(f"  {{{kind} {index} {orient} {x:.3f} {y:.3f}}}")
    lines.append("}")
    Path(f"{out}.tcl").write_text("\n".join(lines) + "\n")

    print(f"cells {figures['cells']:.0f}, logic cells {figures['logic_cells']:.0f} (no buffers or ties)")
    print(f"logic {figures['logic_area']:.0f} um2 (buffers {figures['buffer_area']:.0f} left out), "
          f"scan {figures['scan_area']:.0f}, placed estimate {figures['placed_area']:.0f}, "
          f"macros {figures['macro_area']:.0f}")
    print(f"core {width:.2f} x {height:.2f} um, die {die_x:.2f} x {die_y:.2f} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stat", required=True, help="Yosys stat report of the synthesized tile")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty for unit areas")
    parser.add_argument("--out", required=True, help="output stem for the .mk and .tcl files")
    args = parser.parse_args()
    write_outputs(args.out, derive(*read_stat(args.stat, read_liberty_areas(args.liberty))))


if __name__ == "__main__":
    main()
