#!/usr/bin/env python3
# =============================================================================
# seam_case.py : a block and a top wire at its edge, for the clip check's test
# =============================================================================
#
# Writes a GDS whose top cell "case" places the cell "block" (40 x 30 um)
# once. The block holds a Metal2 wire and a Metal2 filler square 5 um inside
# its north edge, 0.6 um apart. The top holds a Metal2 wire that enters the
# block across its north edge and ends GAP um from the filler (so with
# GAP below 0.42 um it breaks the kit's M2Fil.c), and a Metal3 filler square
# outside the block, 1 um from the top's Metal3 wire.
#
# With a third argument "own", the block also breaks M2Fil.c on its own: a
# second filler square 0.3 um from its wire, far from the seam.
#
#   $PYTHON_EXE tests/cases/clip_drc/seam_case.py OUT.gds GAP [own]
# =============================================================================

import sys

import klayout.db as db

out, gap = sys.argv[1], float(sys.argv[2])
layout = db.Layout()
layout.dbu = 0.001
metal2, metal2_fill = layout.layer(10, 0), layout.layer(10, 22)
metal3, metal3_fill = layout.layer(30, 0), layout.layer(30, 22)
boundary = layout.layer(189, 4)


def box(x1, y1, x2, y2):
    return db.DBox(x1, y1, x2, y2)


block = layout.create_cell("block")
block.shapes(metal2).insert(box(2.0, 20.0, 30.0, 20.3))
block.shapes(metal2_fill).insert(box(10.0, 21.0, 12.0, 23.0))
if len(sys.argv) > 3 and sys.argv[3] == "own":
    block.shapes(metal2_fill).insert(box(20.0, 18.7, 22.0, 19.7))

top = layout.create_cell("case")
top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(db.DVector(20.0, 20.0))))
top.shapes(boundary).insert(box(0.0, 0.0, 80.0, 80.0))
# The top's wire comes down from outside the block to GAP above the filler
top.shapes(metal2).insert(box(30.5, 43.0 + gap, 30.8, 60.0))
top.shapes(metal3).insert(box(20.0, 55.0, 60.0, 55.3))
top.shapes(metal3_fill).insert(box(30.0, 56.3, 32.0, 58.3))
layout.write(out)
