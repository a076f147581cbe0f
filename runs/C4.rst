..
   ===========================================================================
   C4.rst : chip runs C4 to C7 and sign-off run S6
   ===========================================================================

=============================================
Runs C4 to C7: chip on scaled estimates
=============================================

Run C4 (commit b261fdd) laid the chip out on the views of tile run T9 with
the flow changes of the tile (runs/T10.rst) and four of its own:

- Bond pads for the bus pads. place_bondpad had matched none of the 40 pads
  whose names hold escaped brackets (rx and tx data, scan data), so those
  ports were Metal pins at the die edge, reached by wires over the pad ring,
  where no seal ring could go. All 81 pads now have one.
- The transmit port registers hang on one buffer per lane, moved to the tap
  at the mean tx_ref arrival, since port budgets count from that mean (S3
  had them 0.87 ns after it).
- top_retap keeps the best tap that any pass measured. On scaled estimates
  one transmit FIFO gate had gone from 6.3 ns to 10.3 ns on the root net and
  left a hold miss of 3.8 ns that hold repair could not buffer (RSZ-0060).
- Seal ring and fill (flow/top/finish.py) in the chip GDS. The kit's
  density rules fell from 452 markers to 134 on the GDS of C3, all in
  windows that lie partly over the tiles, which carry no fill of their own.

.. table:: Table 1. Chip timing by run, slow setup and fast hold, ns

   =====  =========  ===========  ==========  ==========  ==========
   Run    Tile views Stage        WNS         TNS         Hold
   =====  =========  ===========  ==========  ==========  ==========
   S3     T6 (cts)   sign-off     -1.708      n/a         -0.029
   C4     T9         route        -0.213      -1.42       -0.030
   C5     T11        route        -1.670      -50.55      +0.070
   C6     T12        route        -0.488      -4.20       +0.018
   S6     T12        sign-off     -0.564      n/a         met
   C7     T12        final        -0.572      -5.00       -0.031
   S7     T12        sign-off     -0.708      n/a         -0.031
   =====  =========  ===========  ==========  ==========  ==========

The chip's worst paths run from the tiles' part_data outputs through the
combiner's first adder into pair_low. The late clocks of the tile's partial
sum registers move its outputs later, so each tile run that gains inside
the tile gives part of it back at the top (C5 against C4).

Sign-off run S6 passed equivalence, the gate-level runs, electrical limits,
crossings, placement, antenna, grid, parasitics, power and IR drop, and was
stopped in its DRC decks. Two failures were new::

    fail lef/fce_tile: 198 differences from the LEF that the layout was
    made with: the obstructions on Metal1, ...
    fail top_layer: 57 nets above Metal5: core_clk on TopMetal2 at
    105.000 360.000 um, rst_n on TopMetal2 at 360.000 105.000 um, ...

The first came from the flow. The chip's synthesis stage writes the first
database with the tile's LEF in it, and every later stage keeps that copy,
so runs C5 and C6 still carried the pins of the T9 tile (part_data[100] 16
um from where T12 has it). The tile LEF is now an input of the chip's
synthesis stage, and run C7 (commit 6271515) rebuilt the chip from it. The second counts
the bond pads' TopMetal2 ports as signal nets above Metal5. A padded chip
cannot meet that limit, and the item is listed in signoff/pending. DRC, the
density rules and LVS of S6 were not run to the end, and S6 wrote no record.

The project's own checks on the final netlists of T12 and C6 (``make
targets``, scan flush, four-state check) are in the README, Table 1.

Sign-off run S7 of C7 (``--record``) passed the macros check and LVS (24
items, 25 minutes), with equivalence, the gate-level runs, electrical
limits, crossings, power and IR drop as in S6. It reads setup -0.708 ns on
23 combiner endpoints and hold -0.031 ns on two transmit FIFO scan inputs,
and one transmit shift register clock pin sees 329 ps of slew at typ. Its
DRC and density decks were still running when this record was written.
