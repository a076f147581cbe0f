..
   ===========================================================================
   C34.rst : chip runs C32 to C34, tile fill, and the chip's ECO balance
   ===========================================================================

========================================================
Chip runs C32 to C34: the ECO balance of the routed chip
========================================================

What called for it
==================

Chip run C31 on tile T21 missed setup by -0.21825 ns in its sign-off run S39,
from u_tile3/part_data[72] to u_combiner.pair_high[98], and flat timing of
the same databases read 1.056 ns of chip-wide core_clk skew and 1.070 and
1.022 ns of transmit pad-time spread at slow. S37, on C28 of the clean run
at 90da819, had failed Metal3 density in one window over tile 2 (M3Fil.h,
24.613% against 25%), and S39 the slew of one unbuffered 700 um combiner net
(2.571 ns against 2.507).

The causes were read on C31's final database with the nominal extraction:

- The tree step balances the top's registers against the tiles on
  placement estimates, which read the top's register tree late. It placed
  the ungated top registers at 4.515 ns after the pad, and routed they came
  3.448 to 4.207 ns, against 3.784 to 4.536 ns for the tiles' registers
  (flat). The combiner's pair registers, at 3.505 to 3.716 ns, took the
  tiles' sums about 0.5 ns early.
- The worst path of S39 ran through hold6023, a dlygate4sd3_1 of 0.722 ns
  that the repair after global routing had placed in the combiner's carry
  chain. Routed, the worst hold path through it had 1.02 ns to spare at fast.
- The forwarded clock's matched delay, one dlygate4sd3_1 a lane (1.05 ns at
  slow), brought its pad edges after the data's. With the output pads'
  rise 0.3 to 0.4 ns slower than their fall into 8 pF, tx0_clk rose at
  7.125 ns while the data and frame pins changed from 6.057 to 6.723 ns.
- Metal3 was filled with squares, which seldom fit between the tile's
  routed wires.

Changes
=======

- Commit f801c56. Metal3 is filled by the chop method of Metal2 (pieces of
  at most 4.2 um on a 5 um grid, 0.45 um apart, at least 1.01 um wide). In
  the tile of T21 the lowest 800 um Metal3 window rose from 25.168% to
  35.403% and the failing chip window from 24.613% to 34.440%, by a KLayout
  measurement outside the repository. The tile's DRC with the new fill
  passed, and its full sign-off run S40 ended SIGNOFF PASS.
- Commit 6bc529b. The chip's ECO runs two rounds, the second on the first's
  routed result. On the extraction as sign-off scales it, it lifts each top
  register subtree that starts more than TOP_ECO_SKEW before the tiles'
  latest register with a delay chain chosen by measurement, takes out hold
  cells on near-failing setup paths whose hold slack exceeds their own delay
  at fast by 0.1 ns (41 in round 1 of C34), and buffers every core output
  over 1.5 ns of slew (10, _15682_ among them).
- Commit 880e67d. TOP_ECO_SKEW is 0.60 ns. At 0.70 (C32) the flat skew was
  0.804 ns, from u_combiner.pair_low[104] at 3.724 ns.
- Commit 1426d19. C32 had delayed each lane's data registers instead of
  shortening the clock, which met the spread but failed sign-off's port
  skew (S41: 0.88257 ns against 0.5, u_tx.tx0_data[1] at 2.331 ns against a
  mean of 1.448). The data registers now stay as built and each delay stage
  becomes a dlygate4sd2_1, about 0.3 ns shorter at slow by the kit's
  Liberty. The ECO cannot judge this swap, because with both corners loaded
  a generated clock's latency mixes them; flat timing judges it.

The ECO of C34, round 1::

    ECO: tile registers at most 4.458 ns (slow), top registers lifted to 3.858 ns
    ECO: sg13g2_dlygate4sd3_1 before u_tx_fifo.gen_entry\[0\].u_gate.u_cell (96 registers): 3.530 to 3.585 ns, now 3.987 to 4.042 ns (slow)
    ECO: sg13g2_buf_2 before clkbuf_regs_2_ (1077 registers): 3.722 to 4.221 ns, now 3.848 to 4.349 ns (slow)
    ECO: sg13g2_dlygate4sd2_1 before u_combiner.u_pair_gate.u_cell (408 registers): 3.594 to 3.814 ns, now 3.888 to 4.108 ns (slow)
    ECO: 6 core_clk subtrees delayed
    ECO: top registers 3.846 to 4.349 ns (slow), tile registers up to 4.458 ns

Runs
====

C32 to C34 start from the routed database of C31 (the route stage is the
same at these commits) and rerun the ECO and final stages, with the views
of T21 and, from the final stage of C32 on, the tile GDS with the new
fill. Table 1 compares them in flat timing (scripts/flat_timing, both
modes, the final netlists and the flow's extraction of both levels).

.. table:: Table 1. Flat timing at slow (setup, skew, spread) and fast (hold)

   ==============================  ========  ========  ========  ========  =======
   Figure                          C31       C32       C33       C34       Limit
   ==============================  ========  ========  ========  ========  =======
   Setup, func, slow (ns)          -0.181    +0.185    +0.180    +0.180    0
   Hold, func, fast (ns)           +0.020    +0.022    +0.022    +0.021    0
   core_clk skew chip-wide (ns)    1.056     0.804     0.738     0.738     0.8
   tx0 pad-time spread slow (ns)   1.070     0.670     0.670     0.720     1.0
   tx1 pad-time spread slow (ns)   1.022     0.657     0.669     0.673     1.0
   tx0 pad-time spread fast (ns)   0.718     0.555     0.555     0.566     1.0
   tx1 pad-time spread fast (ns)   0.694     0.575     0.579     0.543     1.0
   ==============================  ========  ========  ========  ========  =======

The skew of C33 and C34 is the tiles' own: u_tile0/part_data[77] at
3.784 ns to u_tile2/u_issue.write_pointer_c0[8] at 4.522 ns, with every top
register between them.

Sign-off run S41 on C32 (with S40's tile in build/signoff/fce_tile) passed
slack (setup +0.051616 ns, hold +0.05228 ns), electrical, DRC, LVS, levels,
IR and the goals. It failed clocks on the transmit port skew above and on
the record and pending rows that no longer had anything to fail.

The clean make signoff
======================

``make signoff`` ran in one invocation in a fresh clone of commit 1426d19
with an empty build folder, from 02:14 UTC (log: make_signoff.log of that
build folder, not committed). The tile sign-off ran beside the chip flow.
The tile T22 repeated T21 and the chip C35 repeated C34 in every stage
figure. The signoff command ended::

    SIGNOFF PASS fce_tile: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fce_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The lock check was not applicable in the clone, which has no locked limits
beside it; the limits files of the checkout are the locked ones. The record
check wrote the figures to runs/signoff.csv instead of comparing them.
Flat timing of the same invocation::

    flat_timing: PASS every mode and corner meets setup and hold
    flat_timing: PASS every clock and lane target met

Table 2 compares the clean run at 90da819 with this one.

.. table:: Table 2. Clean make signoff at 90da819 against 1426d19

   ==============================  =================  =================  =======
   Figure                          C28 (S37)          C35 (S43)          Limit
   ==============================  =================  =================  =======
   Chip setup, slow (ns)           -0.81883           +0.14863           0
   Chip hold, fast (ns)            +0.05097           +0.05528           0
   Chip DRC                        1 window M3Fil.h   pass               none
   Chip verdict                    FAIL               PASS
   Flat setup / hold (ns)          -0.422 / +0.008    +0.180 / +0.021    0
   core_clk skew, slow (ns)        1.098              0.738              0.8
   tx pad-time spread, slow (ns)   1.083 / 1.017      0.720 / 0.673      1.0
   ==============================  =================  =================  =======

The release runs were made on the same databases in the same clone::

    SIGNOFF PASS fce_tile: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS fce_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

(S44, tile, and S45, chip).

Not run
=======

No sign-off run was made on C33 or C34; S43 is the first on this ECO. The
transmit spread of the ECO log is the two-corner figure, which the flat
timing replaces. The chip's levels check read the tile's release run S44
("build/signoff/fce_tile_release/report.json says PASS"), made before S43 on
the same GDS; S42 passed on it too.
