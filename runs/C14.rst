..
   ===========================================================================
   C14.rst : chip runs C13 and C14 (tile T15, Metal2 and Activ density), sign-off S20 and S23
   ===========================================================================

=====================================================
Runs C13 and C14: the chip with tile T15, density met
=====================================================

What called for it
==================

Sign-off run S17 (chip run C12 with tile T14c) left the chip open on three
checks: routing (the locked limit's misstatement for the bond pads,
fce_top:routing), levels (the tile's open setup) and DRC, where four 800 um
density windows over the tiles stayed under the kit's 25%::

    three Metal2 windows (M2Fil.h), worst 21.75% at 2400 to 3200, 800 to 1600 um
    one Activ window (AFil.g2), 24.19% at 1600 to 2400, 400 to 1200 um

Binning the finished GDS of C12 in 100 and 200 um squares (a KLayout script
run by hand, not part of the flow) showed where: Metal2 held 19 to 22% over
the tiles' lane logic, where the tile's grid of fill squares found few places
between the router's wires (11% drawn, 8 to 10% fill); and the rows of the
top's logic between the tile columns held mostly filler cells, whose Activ
(24 to 30% of their area) left the channel at 21 to 22%. Only 2.6% of that
window is free of cell outlines, too little for device fill to close the gap.

Changes
=======

- Metal2 fill from the free area, chopped (commit 27b691b): the free area
  with every part under 1 um removed, cut by 4.2 um cells at a 5 um pitch,
  pieces closer than 0.45 um or narrower than 1 um corner to corner dropped.
  It serves the tile's GDS and the chip's. A by-hand check of the tile's GDS
  (width, space, space to Metal2, overlap with blocks) found no fault, and
  sign-off runs S18 and S19 passed DRC on it with the extra rule decks.
- Decap cells in place of fillers (commit a743ef5): after the final report,
  decap_plan.py reads the chip's GDS and places a decap_8 or decap_4 in runs
  of fillers inside 100 um bins whose cells hold under 27% of Activ, where no
  routed Metal1 but the rails comes within 0.18 um of the decap's inner part
  (M1.b after routing); decap.tcl swaps them into the final database, fills
  the gaps again and joins the supplies, and the GDS is written again.

Runs
====

- C13: the routed and ECO'd database of C11/C12 (placed on T14a's views),
  finished again with T15's GDS and the new Metal2 fill (make top-final in
  a copy of C12's folder, with its fingerprints' views).
- C14: C13 with the decap step: 179,761 decaps over 2.60 mm2, 715,687
  fillers removed and 178,675 put back in the gaps. The Activ window at 1600
  to 2400, 400 to 1200 um reads 29.7% (24.2% in C12), and the Metal2 bins
  over the tiles' logic 30 to 35%, both measured by hand on the finished GDS.

The flow's own figures for C13 and C14 in the table of runs (+0.112 ns,
hold +0.059 ns) are C11's: their stage report reads the database with the
views it was placed on (T14a's). Sign-off reads T15's.

Sign-off
========

Run S20 (C14 with T15's views and GDS, ``--record``)::

    PASS  slack        36 of 36 items passed
    FAIL  drc          3 of 4 items passed, 2252 s
            fail pending/*: nothing fails under the pending row fce_top:drc: remove the row
    PASS  levels       1 of 1 items passed
    OPEN  routing      5 of 6 items passed
    figures: ... setup_slack_ns=0.010763 hold_slack_ns=0.055146 ...
    SIGNOFF FAIL fce_top (not signed off): 28 passed; failed: drc; open: routing

The density deck and the other 591 KLayout rules found no marker; LVS
passed (1,830 s) and levels read S19's PASS for the tile. The fce_top:drc
row was removed. Its repeat, run S23, did not finish: its first start was
stopped by the out-of-memory killer, with another chip sign-off and a chip
run beside it, and its second was stopped by hand once chip run C16, built
by make on T15's views, had closed; C16 replaces C14 (runs/C16.rst). Setup +0.011 ns at slow is on a tile to
combiner path (u_tile2/part_data[144] to u_combiner.pair_high[167]); hold
+0.055 ns at fast.

Project checks on the final netlists of T15 and C14
===================================================

- Flat timing (make targets' script, run by hand on the two folders): setup
  +0.082 ns at slow, hold +0.023 ns at fast, both modes; core_clk insertion
  to tile registers 4.556 ns at slow (limit 6.0); chip-wide core_clk skew
  1.510 ns at slow against 0.8 (open item targets_core_clk_skew), from a
  tile's RAM read register at 3.737 ns to u_rx1's reset synchronizer at
  5.247 ns; receive insertion 1.204 and 1.173 ns, capture spread 0.105 and
  0.225 ns, transmit pad-time spread 0.471 and 0.396 ns at slow.
- Scan flush: both tile chains and all 12 chip chains pass.
- Utilization: tile 57.48% against 53% (open), chip 51.30% (within the
  tolerance of 2 points); decaps count as fill.
- Static IR drop summed over both levels (S19 and S20 reports): VDD 1.139%,
  VSS 1.128% against 3%.

What was not done
=================

- C13 and C14 keep C11's placement, tree and routing, made on T14a's views;
  sign-off timed them with T15's. A rebuild by make from the checkout places
  the chip on the tile's current views: the clean rebuild (runs T14d and C15,
  on T14c's views) ended its chip ECO at -0.086 ns, on a path launched from
  u_rx0's registers at 5.08 ns of core_clk latency and captured in the
  aligner at 3.55 ns (runs/runs.rst). The chip's register tree spreads its
  sinks from 3.55 to 5.25 ns, which is also what the skew target reads; it
  is not mended.
- The decap step has no check of its own beyond check_placement and the
  sign-off's DRC and LVS of the result.
