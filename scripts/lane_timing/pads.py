#!/usr/bin/env python3
# ============================================================================
# pads.py : pad ring of a final chip database as a table
# ============================================================================

# Run inside OpenROAD:
#   openroad -python -no_splash -exit scripts/lane_timing/pads.py DATABASE [options]

import argparse
import os
import sys
import textwrap

RAILS = {
    "sg13g2_IOPadVdd":   "VDD",
    "sg13g2_IOPadVss":   "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
SIGNAL_CELLS = ("sg13g2_IOPadIn", "sg13g2_IOPadOut30mA")
BOND_LAYER = "TopMetal2"
EDGE_ORDER = ["west", "south", "east", "north"]


class CheckError(Exception):
    pass


def microns(value, units):
    return value / units


def nearest_edge(box, die):
    distances = {
        "west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax(),
    }
    ordered = sorted(distances.values())
    if ordered[0] == ordered[1]:
        return None
    return min(distances, key=distances.get)


def read_pads(database):
    try:
        from openroad import Design, Tech
    except ImportError:
        raise CheckError("the openroad module is missing; run the script with openroad -python")
    if not os.path.isfile(database):
        raise CheckError(f"missing database {database}")
    # The Tech object must outlive the read, or the read crashes
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    if block is None:
        raise CheckError(f"{database} holds no design")
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # Bond pads are the square TopMetal2 shapes of the ports that lie
    # outside the core, one a pad cell
    bonds = {}
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                width, height = box.xMax() - box.xMin(), box.yMax() - box.yMin()
                if box.getTechLayer().getName() == BOND_LAYER and width == height and width >= 50 * units:
                    bonds.setdefault(bterm.getName(), []).append(box)

    pads = []
    for inst in block.getInsts():
        cell = inst.getMaster().getName()
        if cell not in RAILS and cell not in SIGNAL_CELLS:
            if cell.startswith("sg13g2_IOPad"):
                raise CheckError(f"pad {inst.getName()} is an unknown cell {cell}")
            continue
        box = inst.getBBox()
        edge = nearest_edge(box, die)
        if edge is None:
            raise CheckError(f"pad {inst.getName()} lies as near to two edges")

        if cell in RAILS:
            net = RAILS[cell]
            for iterm in inst.getITerms():
                if iterm.getMTerm().getName() == net.lower() and (iterm.getNet() is None
                                                                   or iterm.getNet().getName() != net):
                    raise CheckError(f"supply pad {inst.getName()} has pin {net.lower()} off net {net}")
        else:
            iterm = inst.findITerm("pad")
            if iterm is None or iterm.getNet() is None:
                raise CheckError(f"signal pad {inst.getName()} has no pad net")
            net = iterm.getNet().getName()
            if block.findBTerm(net) is None:
                raise CheckError(f"signal pad {inst.getName()} drives net {net}, which is no port")

        # The bond pad that faces this cell along its edge
        vertical = edge in ("west", "east")
        low, high = (box.yMin(), box.yMax()) if vertical else (box.xMin(), box.xMax())
        facing = [bond for bond in bonds.get(net, []) if nearest_edge(bond, die) == edge
                  and low <= ((bond.yMin() + bond.yMax()) // 2 if vertical else (bond.xMin() + bond.xMax()) // 2) <= high]
        if len(facing) != 1:
            raise CheckError(f"pad {inst.getName()} on net {net} faces {len(facing)} bond pads")
        bond = facing[0]
        pads.append({
            "name": inst.getName().replace("\\", ""),
            "cell": cell,
            "net": net.replace("\\", ""),
            "edge": edge,
            "along": (low + high) / 2,
            "x": microns((bond.xMin() + bond.xMax()) / 2, units),
            "y": microns((bond.yMin() + bond.yMax()) / 2, units),
            "kind": "supply" if cell in RAILS else ("input" if cell == "sg13g2_IOPadIn" else "output"),
        })
    if not pads:
        raise CheckError(f"{database} has no pad cells")

    # Every signal port has its own pad
    signal_ports = sorted(bterm.getName() for bterm in block.getBTerms()
                          if bterm.getSigType() not in ("POWER", "GROUND"))
    padded = sorted(pad["net"] for pad in pads if pad["kind"] != "supply")
    if [name.replace("\\", "") for name in signal_ports] != padded:
        missing = set(name.replace("\\", "") for name in signal_ports) ^ set(padded)
        raise CheckError(f"signal ports and signal pads differ: {', '.join(sorted(missing))}")
    return pads, microns(die.xMax() - die.xMin(), units), microns(die.yMax() - die.yMin(), units)


# ----------------------------------------------------------------------------
# Ring order
# ----------------------------------------------------------------------------

# Pins count counterclockwise seen from above, from the north end of the
# west edge, as package pins do
def ring_order(pads):
    ordered = []
    for edge in EDGE_ORDER:
        members = [pad for pad in pads if pad["edge"] == edge]
        reverse = edge in ("west", "north")
        members.sort(key=lambda pad: pad["along"], reverse=reverse)
        for slot, pad in enumerate(members, start=1):
            pad["slot"] = slot
        ordered += members
    for number, pad in enumerate(ordered, start=1):
        pad["pin"] = number
    return ordered


def table(pads, number, source, die):
    header = ["Pin", "Edge", "Slot", "Signal or rail", "Dir", "Pad cell", "X (um)", "Y (um)"]
    rows = [[str(pad["pin"]), pad["edge"], str(pad["slot"]), pad["net"],
             {"input": "in", "output": "out", "supply": "supply"}[pad["kind"]], pad["cell"],
             f"{pad['x']:.1f}", f"{pad['y']:.1f}"] for pad in pads]
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    counts = {edge: sum(1 for pad in pads if pad["edge"] == edge) for edge in EDGE_ORDER}
    intro = (f"Table {number} lists the {len(pads)} pads of the die ({die[0]:.0f} x {die[1]:.0f} um) as placed "
             f"in {source}. Pins are numbered counterclockwise seen from above, from the north end of the "
             "west edge, and slots count along each edge in the same direction. X and Y give the centre of "
             "the bond pad from the die's south-west corner. "
             + ", ".join(f"The {edge} edge holds {counts[edge]}" if index == 0 else f"the {edge} edge {counts[edge]}"
                         for index, edge in enumerate(EDGE_ORDER)) + ".")
    lines = [
        ".. Generated by scripts/lane_timing/pads.py. Rerun the script rather",
        "   than edit this table.",
        "",
    ] + textwrap.wrap(intro, 78, break_on_hyphens=False) + [
        "",
        f".. table:: Table {number}. Pad list",
        "",
        rule,
        "   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(),
        rule,
    ]
    lines += ["   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="final chip database (6_final.odb)")
    parser.add_argument("--source", default=None, help="run and commit named in the table text")
    parser.add_argument("--table", type=int, default=1, help="table number")
    parser.add_argument("--rst", help="write the table to this file as well")
    args = parser.parse_args()
    try:
        pads, width, height = read_pads(args.database)
        text = table(ring_order(pads), args.table, args.source or os.path.basename(args.database), (width, height))
    except CheckError as error:
        print(f"pads: FAIL {error}")
        return 2
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(text)
    print(text)
    print(f"pads: PASS {len(pads)} pads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
