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

Its DRC (the density deck) read four windows of 800 um under 25% over the
tiles, three on Metal2 (down to 21.75%) and one on Activ (24.19%), against
17 in C10 and 109 in C9; the other decks found only the bond pads' Pad.fR
markers, which the command notes and does not count. Its verdict was FAIL,
on the check of levels alone: the tile run it found for T14a's GDS, S12,
had failed.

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

Run C12 and sign-off runs S15 and S17
=====================================

C12 is C11's routed database after the ECO, finished again (fill, seal
ring, GDS) with the filled GDS of tile run T14c, in a folder of its own
(build/top_c), while S13 still read C11's. S15 judged it with T14c's views
(``-D tile_work=build/tile_c -D top_work=build/top_c``, ``--record``)::

    PASS  slack        setup +0.012 ns, hold +0.055 ns
    OPEN  routing      5 of 6 items passed (fce_top:routing)
    OPEN  drc          3 of 5 items passed (the same four density windows)
    FAIL  levels       fail fce_tile: build/signoff/fce_tile_s14/report.json says FAIL

Every other check passed, LVS (24 of 24) among them. For the tile's GDS the
command took run S14, whose verdict was FAIL on its stale pending row,
rather than S16 on the same GDS. S14's folder was moved out of
build/signoff and S17 repeated the chip sign-off.

Summed static IR drop over both levels (the project's script on the
reports of S16 and S15): VDD 1.204% (tile 0.134, top 1.070), VSS 1.266%
(tile 0.148, top 1.118), against 3%.

Sign-off run S17 (C12 with T14c, ``--record``, the same options as S15)::

    SIGNOFF OPEN fce_top (not signed off): 27 passed; open: routing, drc, levels
    OPEN  levels       fail fce_tile: build/signoff/fce_tile/report.json says OPEN

Setup +0.012 ns and hold +0.055 ns, LVS 24 of 24; open are routing
(fce_top:routing), DRC (fce_top:drc, four density windows) and levels, which
follows the tile's open setup (S16).
