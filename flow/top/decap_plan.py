# =============================================================================
# decap_plan.py : where the chip's filler cells can give way to decap cells
# =============================================================================

# The rows of the top's logic between the tiles hold mostly filler cells,
# whose Activ (24 to 30% of their area) left an 800 um window at 24.19%
# against the kit's 25% (AFil.g2, chip sign-off run S17). Decap cells hold
# 44 to 49%. They cover most of their area with Metal1, and placed after
# detailed routing they can break Metal1 spacing (M1.b) to routed wires, so
# a decap goes only where no routed Metal1 other than the rails comes within
# 0.18 um of its inner part, and only in 100 um bins whose cells hold under
# 27% of Activ, until the decaps bring them there. This script reads the
# routed chip's GDS and writes the places; decap.tcl puts the cells into the
# database.
#
#   klayout -b -r decap_plan.py -rd input=6_final.gds -rd output=plan.txt
#
# Each line of the plan: master, then the lower left corner of the cell's
# place in um (the row's orientation is the fillers').

import bisect
import collections
import sys

import pya

TOP = globals().get("top_cell", "fce_top")
for name in ("input", "output"):
    if name not in globals():
        sys.exit("decap_plan.py: give -rd %s=FILE" % name)

FILLERS = {"sg13g2_fill_1": 1, "sg13g2_fill_2": 2, "sg13g2_fill_4": 4, "sg13g2_fill_8": 8}
DECAPS = [("sg13g2_decap_8", 8), ("sg13g2_decap_4", 4)]
SITE = 0.48
ROW = 3.78
RAIL = 0.22      # half height of the Metal1 rails
M1_SPACE = 0.18  # M1.b

layout = pya.Layout()
layout.read(input)
top = layout.cell(TOP)
if top is None:
    sys.exit("decap_plan.py: no cell %s in %s" % (TOP, input))


def um(value):
    return int(round(value / layout.dbu))


metal1 = layout.find_layer(8, 0)
if metal1 is None:
    sys.exit("decap_plan.py: no Metal1 in %s" % input)

# Routed Metal1: the top's own shapes and its via cells' shapes.
routed = pya.Region(top.shapes(metal1))
fillers = collections.defaultdict(list)
vias = 0
for inst in top.each_inst():
    name = inst.cell.name
    if name in FILLERS:
        box = pya.Box(0, 0, um(FILLERS[name] * SITE), um(ROW)).transformed(inst.trans)
        fillers[(box.bottom, box.top)].append(box)
    elif name.lower().startswith("via"):
        routed.insert(pya.Region(inst.cell.begin_shapes_rec(metal1)).transformed(inst.cplx_trans))
        vias += 1
routed.merge()
if not fillers:
    sys.exit("decap_plan.py: no filler cells in %s" % TOP)

# The rails run along the row edges; whatever lies within their band is
# theirs (supply vias), since no signal wire can cross a rail. The rest,
# widened by the Metal1 space, is kept as x ranges for each row.
row_bottoms = sorted(fillers)
edges = set()
for bottom, top_edge in row_bottoms:
    edges.add(bottom)
    edges.add(top_edge)
die = top.bbox()
bands = pya.Region()
for y in edges:
    bands.insert(pya.Box(die.left, y - um(RAIL), die.right, y + um(RAIL)))
obstacles = (routed - bands).sized(um(M1_SPACE))
blocked = collections.defaultdict(list)
inner_of = [(bottom + um(RAIL), top_edge - um(RAIL), (bottom, top_edge)) for bottom, top_edge in row_bottoms]
lows = [low for low, high, key in inner_of]
for polygon in obstacles.each():
    box = polygon.bbox()
    index = bisect.bisect_right(lows, box.top) - 1
    while index >= 0 and inner_of[index][1] > box.bottom:
        low, high, key = inner_of[index]
        if low < box.top and box.bottom < high:
            blocked[key].append((box.left, box.right))
        index -= 1


def free(key, left, right):
    return all(b_right <= left or b_left >= right for b_left, b_right in blocked[key])


# Activ of the cells in 100 um bins; a bin takes decaps only while it stays
# under the aim, each counted by what it adds over the fillers it replaces.
BIN = 100.0
AIM = 0.27
activ_layer = layout.find_layer(1, 0)
if activ_layer is None:
    sys.exit("decap_plan.py: no Activ in %s" % input)
activ = pya.Region(top.begin_shapes_rec(activ_layer))
activ.merge()
bin_area = um(BIN) * um(BIN)
deficit = {}
for i in range(int(die.width() // um(BIN)) + 1):
    for j in range(int(die.height() // um(BIN)) + 1):
        box = pya.Box(die.left + i * um(BIN), die.bottom + j * um(BIN),
                      die.left + (i + 1) * um(BIN), die.bottom + (j + 1) * um(BIN))
        density = (activ & pya.Region(box)).area() / bin_area
        if density < AIM:
            deficit[(i, j)] = (AIM - density) * bin_area
log_bins = len(deficit)
GAIN = {"sg13g2_decap_8": um(2.08) * um(1.0), "sg13g2_decap_4": um(1.40) * um(1.0)}

plan = []
checked = 0
for key in row_bottoms:
    bottom, top_edge = key
    boxes = sorted(fillers[key], key=lambda box: box.left)
    runs = []
    for box in boxes:
        if runs and runs[-1][1] == box.left:
            runs[-1][1] = box.right
        else:
            runs.append([box.left, box.right])
    for left, right in runs:
        x = left
        while x + um(4 * SITE) <= right:
            placed = False
            for master, sites in DECAPS:
                end = x + um(sites * SITE)
                if end > right:
                    continue
                cell_bin = ((x - die.left) // um(BIN), (bottom - die.bottom) // um(BIN))
                if deficit.get(cell_bin, 0) <= 0:
                    break
                checked += 1
                if free(key, x, end):
                    plan.append((master, x, bottom))
                    deficit[cell_bin] -= GAIN[master]
                    x = end
                    placed = True
                    break
            if not placed:
                x += um(SITE)

with open(output, "w") as out:
    for master, x, y in plan:
        out.write("%s %.3f %.3f\n" % (master, x * layout.dbu, y * layout.dbu))

area = sum(sites for master, x, y in plan for name, sites in DECAPS if name == master) * SITE * ROW
print("decap_plan: %d filler rows, %d via cells read, %d bins under %.0f%% Activ, %d places tried, "
      "%d decaps over %.0f um2" % (len(fillers), vias, log_bins, 100 * AIM, checked, len(plan), area))
