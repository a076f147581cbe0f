..
   ===========================================================================
   C19.rst : chip runs C19 to C24 (core_clk register tree and tile pins), sign-off S26 and S27
   ===========================================================================

=====================================================================
Runs C19 to C24: the chip's core_clk skew, from 1.288 ns to the tiles
=====================================================================

What called for it
==================

Flat timing on tile run T15 and chip run C18 missed the chip-wide core_clk
skew target (0.8 ns at slow) by half a nanosecond::

    core_clk skew chip-wide 1.288 ns at slow against 0.8, from
    u_tile1/g_lane1.u_coef1.read_data[13] (3.742 ns) to
    u_rx1.u_reset_view_sync.sync_out (5.030 ns)

and the clean rebuild's chip (C15, runs/C16.rst) failed setup at sign-off by
0.307 ns on a path launched by u_rx0 at 5.08 ns of core_clk latency and
captured in the aligner at 3.55 ns.

Diagnosis
=========

A script run by hand (not part of the flow) listed every core_clk register
of C18's final database with its arrival at slow, its place and its chain of
drivers. The top's registers arrive from 3.835 to 4.997 ns, but all except
about 30 lie between 3.84 and 4.21 ns::

    module      registers  slow (ns)        place (x, y um)
    u_combiner        523  3.920 to 4.075   2503, 2049
    u_aligner         342  3.928 to 4.164   1941, 2164
    u_tx_fifo         785  3.948 to 4.598   3572, 2032
    u_tx                5  4.482 to 4.604   3706, 2140
    u_rx0               5  4.710 to 4.711    388, 1942
    u_rx1               5  4.887 to 4.997    384, 2644

The late ones are the synchronizers and pointers at the die's west and east
edges (the receive lanes' core-side synchronizers, the transmit side's empty
and reset synchronizers, the transmit FIFO's read pointer synchronizer and
write pointers). The tree builder spans one tree over the register branch,
whose level-4 buffers sit in the central band; a leaf 1,370 um away at the
west edge (u_rx0) then hangs on clkbuf_4_0_1 through two split repeaters, a
split buffer and a repair buffer, 0.85 ns after its parent's output.

Changes
=======

- Late subtrees move to earlier taps (commit 513697b, post_cts.tcl): after
  the clock gates move to their taps, each buffer of the register tree whose
  registers all arrive more than TOP_LATE_MARGIN (0.15 ns) after the target
  moves to the tap of its own tree (the ungated tree, or the gate's own)
  that brings their mean to the target. It moves through a buf_16 of its
  own placed at the tap's driver, one such buffer a tap.
- Tile clock pins balanced in the chip ECO (commit 8216b56, eco.tcl): each
  tile pin is measured with no buffer, a buf_16 or a buf_8 after its leaf of
  the H, and the choice of the four with the smallest spread is kept.

Runs
====

All six start from the placed database of C16/C18 (chip from synthesis on
T15's views) in copies of its folder, so that only the stages after
placement differ. Flow figures (the flow's own extraction, not scaled)::

    run  stage    setup_wns  setup_tns  hold_wns   top registers at the tree stage
    C18  4_cts       -1.781   -191.817     0.108   4.489 to 5.529 ns
    C18  5_1_grt     -1.051    -81.958     0.190
    C19  4_cts       -1.781   -191.817     0.108   4.493 to 5.875 ns (stopped)
    C20  4_cts       -1.486   -153.428     0.115   4.375 to 5.165 ns
    C20  5_1_grt     -1.285    -71.293     0.120   (stopped)
    C21  4_cts       -1.424   -148.837     0.194   4.374 to 5.475 ns (stopped)
    C22  4_cts       -1.424   -149.220     0.192   4.374 to 5.062 ns
    C22  5_1_grt     -0.581    -22.778     0.198
    C22  5_route     -0.271     -1.436     0.015
    C22  5_4_eco     +0.200      0.000     0.059
    C24  5_4_eco     +0.170      0.000     0.059

- C19 moved each late subtree's root straight onto the earlier tap. The
  long wire that each move hung on its tap made the tap's other registers
  later: u_aligner's smp_data registers went to 5.197 ns, and the latest
  register to 5.875 ns. Stopped at global route.
- C20 put a buffer of its own at the tap's driver for each move. The tree
  stage read 4.375 to 5.165 ns; u_rx1's five registers stayed at 5.14 ns
  inside a group of sixteen whose mean had reached the target, because a
  buffer below one already moved was not judged again. Stopped at global
  route.
- C21 judged every buffer again after its parent's move, in the clock
  gates' trees as well. Inside u_tx_fifo's entry 3 gate the subtrees moved
  one after another onto the gate's weak output, and that gate's other
  registers went to 5.475 ns. Stopped after the tree stage.
- C22 (commit 513697b): buffers are judged again only in the ungated tree,
  and no tap takes a second move. The tree stage reads 4.374 to 5.062 ns and
  the flow's own clock report of the final database 3.757 to 4.456 ns for
  the top's registers (C18: 3.835 to 4.997 ns). Global route improved from
  -1.051 to -0.581 ns and the ECO ended at +0.200 ns (C18: +0.139 ns).
- C23 tried the tile pin balance by buffering each early pin in turn toward
  the latest; it reached 0.081 ns of spread in the ECO's scaled reading and
  was stopped in the ECO's routing.
- C24 (commit 8216b56): C22's routed database through the changed ECO. The
  ECO read the tile pins at 2.444, 2.385, 2.505 and 2.469 ns (spread 0.119
  ns, capacitance scaled as sign-off scales it) and put one buf_16 before
  u_tile2 (spread 0.061 ns); the flow's extraction of the result reads 2.390
  to 2.441 ns (C22: 2.337 to 2.441 ns).

Sign-off
========

Sign-off runs S26 (C22) and S27 (C24), with T15's views and GDS and
``--record``, each alone on the machine apart from flow runs::

    S26: SIGNOFF OPEN fce_top (not signed off): 29 passed; open: routing
         setup +0.097 ns at slow, hold +0.051 ns at fast, DRC 0, LVS 24 of 24
    S27: SIGNOFF OPEN fce_top (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record
         PASS  slack        36 of 36 items passed, 330 s
         PASS  clocks       31 of 31 items passed, 385 s
         PASS  lvs          24 of 24 items passed, 1861 s
         PASS  drc          3 of 3 items passed, 2451 s
         PASS  levels       1 of 1 items passed, 0 s
         setup +0.077 ns at slow, hold +0.051 ns at fast, IR drop 1.09%

Routing stays open on the locked limit's count of the bond pads' TopMetal2
ports (pending row fce_top:routing), as in S25. S25 on C18 had passed setup
by +0.020 ns; the chip's closure is wider now.

The project's checks
====================

Flat timing (scripts/flat_timing, both modes) on the final netlists and
SPEF of T15 with C22 and with C24, run by hand::

    C22  core_clk skew chip-wide  slow  0.837  0.8  -0.037  FAIL
         from u_tile2/g_lane1.u_coef1.read_data[13] (3.697) to u_tile1/u_bank1.read_data[8] (4.534)
    C24  core_clk skew chip-wide  slow  0.784  0.8   0.016  PASS
         tile registers 3.750 to 4.534 ns at slow, 1.730 to 2.211 ns at fast
         core_clk insertion to tile registers 4.534 ns (6.0), skew at fast 0.481 ns
         func slow setup +0.082 ns, func fast hold +0.026 ns; FLAT TIMING PASS

After C22 both ends of the spread are tile registers: the tile's own
registers spread over 0.73 ns (T15), and the rest is the spread of the four
tile clock pins, which C24's ECO narrowed. The skew target is met with
16 ps to spare, so a tile whose own spread grows, or a chip whose H is
routed less evenly, can miss it again.
