..
   ===========================================================================
   C26.rst : chip run C26 on the outline sized from routed growth, sign-off S32
   ===========================================================================

=============================================
Run C26: the chip on the 4,295 um outline
=============================================

What it was for
===============

C26 is the first chip on the outline of commit 9bc66b7: four tiles of run T18
(1,000.80 x 1,493.10 um) in a core of 3,568.32 um and a die of 4,295 um
(18,447,025 um2 against the goal of 18,500,000 um2). It was run on T18
before the tile closed, to find what the larger die does to the chip's flow
and clocks.

Tree builder stop
=================

The tree step stopped twice at the same place (before commit 9c6443f)::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'clock_arm_east/A' is dont_touch.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net clock_centre_net

A shorter trunk step (270 um for 300 um) changed nothing. With the wire
repair's trace on, the cause showed: the tree builder had split the register
branch's root into a copy placed 1,698 um west of the centre, beside the
receive lanes' synchronizers, still on the centre's net::

    load clone_1_clock_registers/A (409.29, 2383.08)
    max wire length violation 1698.5 > 1470.7

On the 4,113 um die of C24 that copy stood within the limit. The register
branch now starts behind a feed buffer of its own (commit 9c6443f), so the
repair buffers the feed's net and leaves the held arms alone.

Results
=======

C26 then routed to its final database with no router violation: setup
+0.157 ns at slow and hold +0.108 ns at fast in the flow's own report, 49.7%
of the core in cells and tiles. Flat timing of C26 with T18 (both modes, two
threads) and sign-off run S32 on both, without the record, give::

    core_clk skew chip-wide  slow  2.094  0.8  FAIL
      from u_rx0.toggle_seen$_DFF_PN0_/CLK (2.568) to u_tile3/u_issue.write_pointer[8]/CLK (4.662)
    core_clk insertion to tile registers  slow  4.662  6.0  PASS
    fail setup/func/slow_1p08V_125C: -0.01303 ns, u_tile1/part_data[24] to u_combiner.pair_low[50]/D
    fail port_skew/shift/slow_1p08V_125C/core_clk: 1.336 ns (at most 1.2), u_rx0.toggle_seen/CLK at 2.47
    fail slew/func/typ_1p20V_25C: 239.59 ps (at most 150), u_reset.u_fifo_read_reset_sync.second_stage/CLK

The receive lanes' synchronizers hang on the root's copy near the centre and
arrive 1.9 ns before the other top registers. The chip's tree moved late
subtrees to earlier taps but had no move for early ones, so commit 7d6daa8
moves every subtree whose registers all arrive more than TOP_LATE_MARGIN
before the target to a later tap (tried on C26's placement: 3.284 to
4.438 ns against 4.483 ns, estimated). Flat timing also reads setup
-0.097 ns inside T18, the tile's own miss (runs/T18.rst).

Table 1 gives the lane figures of flat timing on C26, all within their
limits.

.. table:: Table 1. Lane figures of C26 with T18, flat timing, ns

   =================================  =====  =====  =====
   Figure                             Slow   Fast   Limit
   =================================  =====  =====  =====
   rx0 clock insertion                1.172  0.495  3.5
   rx1 clock insertion                1.167  0.488  3.5
   rx0 capture arrival spread         0.105  0.021  0.8
   rx1 capture arrival spread         0.226  0.080  0.8
   tx0 pad-time spread                0.620  0.519  1.0
   tx1 pad-time spread                0.495  0.520  1.0
   =================================  =====  =====  =====

Not run
=======

S32 did not end: its process was killed by the kernel for memory while its
DRC and LVS decks ran beside a CI run, so S32 has no DRC, LVS, levels or
goals verdict; every check before them is quoted above. The chip has not
been run with the early-subtree move or on a tile that closes. The clock
slew of 239.59 ps at one reset synchronizer was not looked into. S32's
figures were not recorded in runs/signoff.csv.
