..
   ===========================================================================
   C11.rst : chip run C11 with its ECO, sign-off runs S13 and S15
   ===========================================================================

==========================================
Run C11: chip on the tile's ECO views
==========================================

What called for it
==================

Tile run T14a changed the tile's layout (ECO on the routed tile), and its
timing views now read the tile's extraction with sign-off's scaling
(x1.12 at slow, x0.88 at fast, runs/T14.rst). The chip's density windows
over the tiles fell short in C10, and the fill was made denser on Metal2 to
Metal4 (commit cba50f1).

Run
===

C11 ran from synthesis on the views and filled GDS of T14a (a copy of
them, given by TOP_TILE_VIEWS and TOP_TILE_GDS), eight threads on cores 7
to 14. Routed, its own extraction read setup -0.392 ns: the reset
synchronizer's fanout into u_spi.request_address (recovery, seven buf_1
and buf_2 stages) and the paths from the tiles' part_data into the
combiner, which now pass hold cells placed for the fast view (0.80 and
0.66 ns of dlygate4sd3 on one path). With sign-off's scaling the new ECO
stage of the chip (commit 155d10f) read -0.476 ns on 19 endpoints; it
resized 13 cells, swapped pins on 3 and added 3 hold cells, and the touched
nets routed with no violation.

.. table:: Table 1. Chip C11 by stage, slow setup and fast hold, ns (flow extraction, nominal)

   ==========  ==========  ==========  ==========
   Stage       WNS         TNS         Hold
   ==========  ==========  ==========  ==========
   cts         -2.154      -247.2      +0.199
   grt         -1.043      -110.2      +0.192
   route       -0.392      -1.68       +0.046
   eco         +0.112      0.000       +0.059
   final       +0.112      0.000       +0.059
   ==========  ==========  ==========  ==========

The figures before routing rest on placement estimates scaled for the
routed wires and are pessimistic, as in earlier chip runs (runs/runs.rst).

Sign-off run S13 (C11 with T14a)
================================

``signoff run signoff/fce_top.toml --record``, with the chip's extra rule
decks left out as at a release (commit 3e7c494). Slack, clocks,
electrical, mutants, equivalence, the gate-level runs, IR drop, LVS (24 of
24) and the rest passed; routing stays open under fce_top:routing (the
bond pads' TopMetal2 ports)::

    PASS  slack        36 of 36 items passed
            note: timed by the project's Liberty views as given, not flat: fce_tile
    PASS  clocks       31 of 31 items passed
    OPEN  routing      5 of 6 items passed
            fail top_layer: 57 nets above Metal5: core_clk on TopMetal2 ...

The DRC verdict of S13 is below.

Own checks on C11 and T14a
==========================

Flat timing of both final netlists (T14a read from a rebuilt finish of its
routed database, build/tile_t14a), the tiles by path: setup -0.107 ns at
slow in func (the tile's partial sum path, with the flow's nominal
extraction), hold +0.023 ns at fast; core_clk insertion 4.556 ns at slow
(limit 6.0), skew chip-wide 1.510 ns at slow (limit 0.8, miss) and
0.786 ns at fast; receive insertion 1.204 and 1.173 ns, capture spread
0.105 and 0.225 ns, transmit pad-time spread 0.471 and 0.396 ns (slow).
Utilization: tile 57.43% (miss against 53%), chip 51.30%. Channels
45.36 um. Scan flush: both tile chains and all 12 chip chains pass.
