# =============================================================================
# finish.py : seal ring and density fill for the chip GDS, fill for the tile
# =============================================================================

import re
import sys
import time

import pya

TOP = globals().get("top_cell", "fce_top")
SEAL_RING = globals().get("seal_ring", "1") != "0"
GRID = 5

# A tile is filled on its own, on Metal1 to Metal5 only (the chip's supply
# joins it from TopMetal2, onto its TopMetal1), and further from its edge,
# where the chip's wires meet its pins.
ONLY_METALS = [name for name in globals().get("metals", "").split(",") if name]

# Fill classes of the top's instances
PAD_CELLS   = re.compile(r"sg13g2_(IOPad|Corner|Filler\d)|bondpad")
VIA_CELLS   = re.compile(r"VIA_|via\d", re.IGNORECASE)
BLOCK_CELLS = re.compile(r"fce_tile|RM_IHPSG13")

# Device fill keeps this far from every cell outline and from the die edge.
# Cell outlines are boxes around every shape of the cell, so the margin
# covers AFil.c, AFil.d, GFil.d and GFil.e (1.1 um at most) for whatever
# the cell holds.
DEVICE_MARGIN = 1.2
EDGE_MARGIN   = float(globals().get("edge_margin", "2.0"))

# Metal fill: clearance to pads, blocks and TRANS (TM1Fil.d)
OUTLINE_SPACE = 3.2
TRANS_SPACE   = 5.0

# Patterns in um: (layer, datatype, x1, y1, x2, y2), pitch in x and y.
# GatPoly fill crosses the Activ squares with 0.2 um end caps (GFil.j), as
# in the kit's own fill, because the spaces between cells leave too little
# room for both layers side by side.
DEVICE_PATTERNS = [
    {"pitch": (5.4, 5.9),
     "shapes": [(1, 22, 0.0, 0.0, 4.6, 4.6),
                (5, 22, 1.0, -0.2, 1.8, 4.8),
                (5, 22, 2.8, -0.2, 3.6, 4.8)]},
    {"pitch": (3.0, 3.2),
     "shapes": [(1, 22, 0.0, 0.0, 2.0, 2.0),
                (5, 22, 0.6, -0.2, 1.4, 2.2)]},
]
DEVICE_GAP = 0.8

# Metal patterns: big squares, then small ones in what is left, (side, pitch)
# Metal2 to Metal4 fill the gaps between the tiles' wires as closely as the
# kit allows (filler 0.42 um from metal and from other filler, at least
# 1 um wide), since their 800 um windows over the tiles fell short of 25%
# with 0.6 um spaces and 1.2 um squares (chip run C10: 18.3 to 24.9%).
# Squares on one grid still left Metal2 at 19 to 22% over the tiles' logic
# (chip run C12, sign-off run S17), and Metal3 at 24.6% (chip run C28,
# sign-off run S37), where the router's wires leave channels between 1.9
# and 4 um wide that a square seldom fits. Metal2 and Metal3 are therefore
# filled with what is left of the free area once every part narrower than
# the 1 um minimum is cut away, chopped by a grid of 4.2 um cells at a 5 um
# pitch (at most 71% in an empty window, against the 75% maximum). A piece
# that comes within 0.45 um of another (a notch of the free area), or whose
# jogs leave it narrower than 1 um corner to corner, is dropped.
METALS = {
    "Metal1":    {"layer": 8,   "space": 0.5, "big": (4.4, 5.0),  "small": (1.2, 1.7)},
    "Metal2":    {"layer": 10,  "space": 0.45, "big": (4.55, 5.0), "small": (1.0, 1.45),
                  "chop": (4.2, 5.0)},
    "Metal3":    {"layer": 30,  "space": 0.45, "big": (4.55, 5.0), "small": (1.0, 1.45),
                  "chop": (4.2, 5.0)},
    "Metal4":    {"layer": 50,  "space": 0.45, "big": (4.55, 5.0), "small": (1.0, 1.45)},
    "Metal5":    {"layer": 67,  "space": 0.6, "big": (3.8, 5.0),  "small": (1.2, 1.8)},
    "TopMetal1": {"layer": 126, "space": 3.2, "big": (8.0, 11.2), "small": (5.0, 8.2)},
    "TopMetal2": {"layer": 134, "space": 3.2, "big": (8.0, 11.2), "small": (5.0, 8.2)},
}

# Metal filler's minimum width (M2Fil.a1), with a margin
MIN_FILL_WIDTH = 1.01

# Layers that device fill must clear, and metal fill's keep-out datatypes
DEVICE_KEEPOUT_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 21), (14, 0), (26, 0),
                         (28, 0), (31, 0), (32, 0), (46, 21)]
METAL_KEEPOUT_TYPES = [0, 2, 22, 23, 24]


def log(message):
    print("[finish %6.1fs] %s" % (time.time() - START, message), flush=True)


def um(value):
    return int(round(value / layout.dbu))


def region_of(cell, layer, datatype, recursive=True, within=None):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    if not recursive:
        return pya.Region(cell.shapes(index))
    if within is None:
        return pya.Region(cell.begin_shapes_rec(index))
    return pya.Region(pya.RecursiveShapeIterator(layout, cell, index, within))


def sized(region, value):
    return region.sized(um(value), um(value), 2)


# -----------------------------------------------------------------------------
# Read the chip
# -----------------------------------------------------------------------------

START = time.time()
for name in ("input", "output"):
    if name not in globals():
        sys.exit("finish.py: give -rd %s=FILE" % name)

layout = pya.Layout()
layout.read(input)
top = layout.cell(TOP)
if top is None:
    sys.exit("finish.py: no cell %s in %s" % (TOP, input))

unknown = [name for name in ONLY_METALS if name not in METALS]
if unknown:
    sys.exit("finish.py: no metal named %s" % ", ".join(unknown))

die = region_of(top, 189, 4, recursive=False).bbox()
if die.empty():
    die = top.bbox()
log("read %s, die %s um" % (input, die.to_dtype(layout.dbu)))

# -----------------------------------------------------------------------------
# Cell outlines
# -----------------------------------------------------------------------------

outlines = pya.Region()
hard_outlines = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if VIA_CELLS.match(name):
        continue
    outlines.insert(instance.bbox())
    if PAD_CELLS.search(name) or BLOCK_CELLS.search(name):
        hard_outlines.insert(instance.bbox())
outlines.merge()
hard_outlines.merge()
log("outlines %.3f mm2, pads and blocks %.3f mm2"
    % (outlines.area() * 1e-12, hard_outlines.area() * 1e-12))

# -----------------------------------------------------------------------------
# Seal ring
# -----------------------------------------------------------------------------

# The kit's sealring PCell, sized as sealring.py does, is drawn only where
# no shape of the chip comes within 5 um of it (Seal.b asks 4.9 um of
# Activ). Ports that are wired out to the die edge would be shorted to the
# ring, so they leave it out.
fill_area = pya.Region(die.enlarged(-um(EDGE_MARGIN), -um(EDGE_MARGIN)))
library = pya.Library.library_by_name("SG13_dev")
if not SEAL_RING:
    log("seal ring not asked for")
elif library is None:
    log("seal ring left out: no SG13_dev library (run with klayout -n sg13g2)")
else:
    declaration = library.layout().pcell_declaration("sealring")
    defaults = declaration.params_as_hash(declaration.get_parameters())
    edge_box = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
    width = die.width() * layout.dbu - 2 * edge_box
    height = die.height() * layout.dbu - 2 * edge_box
    variant = layout.add_pcell_variant(library, declaration.id(),
                                       {"w": "%gu" % width, "l": "%gu" % height})
    seal = layout.cell(variant)
    seal_trans = pya.Trans(die.left - seal.bbox().left, die.bottom - seal.bbox().bottom)

    seal_shapes = pya.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        ring = pya.Region(seal.begin_shapes_rec(index)).transformed(seal_trans)
        if ring.is_empty() or info.layer in (39, 189):
            continue
        seal_shapes += ring
    crossings = pya.Region()
    band = sized(seal_shapes.merged(), 5.0)
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in (39, 189):
            continue
        chip = pya.Region(pya.RecursiveShapeIterator(layout, top, index, band))
        crossings += chip & band

    if crossings.is_empty():
        top.insert(pya.CellInstArray(variant, seal_trans)).flatten(-1)
        fill_area &= sized(seal_shapes.merged().holes(), -5.0)
        log("seal ring drawn, %g x %g um inside its edge box" % (width, height))
    else:
        log("seal ring left out: %d chip shapes cross its band, within %s"
            % (crossings.count(), crossings.bbox().to_dtype(layout.dbu)))
    layout.delete_cell(variant)

# -----------------------------------------------------------------------------
# Fill patterns
# -----------------------------------------------------------------------------

scratch = layout.create_cell("finish_scratch")


def pattern_cell(name, shapes):
    cell = layout.create_cell(name)
    for layer, datatype, x1, y1, x2, y2 in shapes:
        cell.shapes(layout.layer(layer, datatype)).insert(
            pya.Box(um(x1), um(y1), um(x2), um(y2)))
    return cell


# What is left for the next pattern: the parts of polygons that took some
# fill, and the polygons that took none (fill_region reports these apart,
# and without them a pattern too big for every gap left nothing to the next).
def fill(region, cell, pitch, margin=0.0):
    step_x, step_y = pitch
    left = pya.Region()
    untouched = pya.Region()
    scratch.fill_region(region, cell.cell_index(), cell.bbox(),
                        pya.Vector(um(step_x), 0), pya.Vector(0, um(step_y)),
                        pya.Point(die.left, die.bottom),
                        left, pya.Vector(um(margin), um(margin)), untouched)
    return left + untouched


# -----------------------------------------------------------------------------
# Activ and GatPoly
# -----------------------------------------------------------------------------

device_keepout = sized(outlines, DEVICE_MARGIN)
for layer, datatype in DEVICE_KEEPOUT_LAYERS:
    device_keepout += sized(region_of(top, layer, datatype, recursive=False), DEVICE_MARGIN)
near = sized(fill_area, DEVICE_MARGIN)
for datatype in (22, 23):
    device_keepout += sized(region_of(top, 1, datatype, within=near), DEVICE_MARGIN)
    device_keepout += sized(region_of(top, 5, datatype, within=near), DEVICE_MARGIN)
device_area = fill_area - device_keepout
log("device fill over %.3f mm2" % (device_area.area() * 1e-12))
left = device_area
for number, pattern in enumerate(DEVICE_PATTERNS):
    cell = pattern_cell("finish_device%d" % number, pattern["shapes"])
    left = fill(left, cell, pattern["pitch"], DEVICE_GAP)

# -----------------------------------------------------------------------------
# Metal1 to TopMetal2
# -----------------------------------------------------------------------------

# Metal fill may cross the rows of standard and filler cells, spaced from
# their metal, since only device layers are barred over a cell. Pads and
# the tiles stay clear.
metal_area = fill_area - sized(hard_outlines, OUTLINE_SPACE)
near = sized(metal_area, TRANS_SPACE)
metal_area -= sized(region_of(top, 26, 0, within=near), TRANS_SPACE)
metal_area -= region_of(top, 160, 0, within=near)
for name, metal in METALS.items():
    if ONLY_METALS and name not in ONLY_METALS:
        continue
    keepout = pya.Region()
    for datatype in METAL_KEEPOUT_TYPES:
        keepout += region_of(top, metal["layer"], datatype, within=near)
    area = metal_area - sized(keepout, metal["space"])

    if "chop" in metal:
        cell_side, cell_pitch = metal["chop"]
        half = MIN_FILL_WIDTH / 2.0
        opened = area.sized(-um(half), -um(half), 2).sized(um(half), um(half), 2)
        box = opened.bbox()
        mesh = pya.Region()
        x0 = die.left + ((box.left - die.left) // um(cell_pitch)) * um(cell_pitch)
        y0 = die.bottom + ((box.bottom - die.bottom) // um(cell_pitch)) * um(cell_pitch)
        for x in range(x0, box.right, um(cell_pitch)):
            for y in range(y0, box.top, um(cell_pitch)):
                mesh.insert(pya.Box(x, y, x + um(cell_side), y + um(cell_side)))
        pieces = (opened & mesh).sized(-um(half), -um(half), 2).sized(um(half), um(half), 2)
        crowded = pieces.space_check(um(metal["space"])).polygons(1)
        narrow = pieces.width_check(um(MIN_FILL_WIDTH)).polygons(1)
        dropped = pieces.interacting(crowded + narrow)
        pieces -= dropped
        scratch.shapes(layout.layer(metal["layer"], 22)).insert(pieces)
        log("%s fill over %.3f mm2: %d pieces, %.3f mm2, %d dropped for space or width"
            % (name, area.area() * 1e-12, pieces.count(), pieces.area() * 1e-12, dropped.count()))
        continue
    big_side, big_pitch = metal["big"]
    small_side, small_pitch = metal["small"]
    big = pattern_cell("finish_%s_big" % name, [(metal["layer"], 22, 0, 0, big_side, big_side)])
    small = pattern_cell("finish_%s_small" % name, [(metal["layer"], 22, 0, 0, small_side, small_side)])
    left = fill(area, big, (big_pitch, big_pitch), big_pitch - big_side)
    fill(left, small, (small_pitch, small_pitch))
    log("%s fill over %.3f mm2" % (name, area.area() * 1e-12))

# -----------------------------------------------------------------------------
# Flatten into the top cell
# -----------------------------------------------------------------------------

count = 0
for index in layout.layer_indexes():
    shapes = pya.Region(scratch.begin_shapes_rec(index))
    if shapes.is_empty():
        continue
    shapes = shapes.snapped(GRID, GRID)
    top.shapes(index).insert(shapes)
    count += shapes.count()
    log("%s: %d fill shapes" % (layout.get_info(index), shapes.count()))
layout.delete_cell_rec(scratch.cell_index())
for cell in [cell for cell in layout.each_cell() if cell.name.startswith("finish_")]:
    if cell.is_top():
        layout.delete_cell(cell.cell_index())

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
log("wrote %s with %d fill shapes" % (output, count))
