..
   ===========================================================================
   T21.rst : the clean make signoff at 90da819 (T21, C28) and chip runs C27
   to C31
   ===========================================================================

=========================================================
Run T21 and chip runs C27 to C31: closing the new outline
=========================================================

What called for it
==================

On the outline sized from routed growth the tile T18 missed setup by
-0.14452 ns (sign-off run S33) on the lane-to-partial adds, and the chip C26
on it missed setup by -0.013 ns from a tile partial into the combiner, with
the chip-wide core_clk skew at 2.094 ns and one clock pin at 239.59 ps of
slew (S32). Read in the synthesized netlist with OpenSTA at slow and no
wires, both adds were ripples: 40 gates and 4.189 ns from a lane's sum
register to the partial register, and 2.90 ns of combiner logic behind the
tile pin. The generic ABC pass of synthesis turns the prefix adders of the
Kogge-Stone map into ripples, and the area recovery of the liberty pass
relaxes every path up to the design's slowest.

Changes
=======

- Commit 845bf41. The C9 add moved unchanged into fce_tile_partial (four
  instances). The tile's synthesis keeps that module through the fine step,
  maps it with yosys's Brent-Kung tree and no generic ABC pass, and maps it
  to cells on its own before the flatten. The register names stay those of
  T18 (2,490 registers, the same list). The path reads 2.113 ns against
  4.189, for 1,933 um2 more logic. The combiner's pair sums became a carry
  select, 2.49 ns of logic against 2.90; a SAT miter proved it equal to the
  plain add. The tile ECO removes only the tree's split buffers, because
  T20's round 2 had removed a wall crossing buffer.
- Commit c6e6fde. The chip's tree step legalizes with a reach of 2,200
  sites, because C27 stopped on DPL-0036 with a wire buffer in a tile
  channel.
- Commit 90da819. The two tx_ref reset synchronizers join the transmit
  fence. C26 had placed them between the tile columns, 1.7 mm from the
  tx_ref pad.

The clean make signoff
======================

``make signoff`` ran in one invocation in a fresh clone of commit 90da819
with an empty build folder, from 19:38 UTC (log: make_signoff.log of that
build folder, not committed). The tile T21 closed in the flow (figures of
build/tile/figures.txt)::

    stage    setup_wns  setup_tns  hold_wns  hold_tns  slowhold overflow    drc    cells   cell_um2  util%
    4_cts        0.202      0.000     0.100     0.000     0.124        -      -    31750     468520   40.6
    5_1_grt     -0.036     -0.061     0.093     0.000     0.246        0      -    32261     475819   41.2
    5_route     -1.550    -35.735     0.072     0.000     0.216        0      0    32270     475868   41.3
    5_4_eco      0.039      0.000     0.071     0.000     0.215        0      0    32270     475933   41.3
    5_5_eco      0.070      0.000     0.071     0.000     0.216        0      0    32277     476035   41.3
    5_6_eco      0.195      0.000     0.071     0.000     0.215        0      0    32280     476070   41.3
    5_7_eco      0.184      0.000     0.071     0.000     0.216        0      0    32280     476070   41.3
    6_final      0.184      0.000     0.071     0.000     0.216        0      0    32280     476070   41.3

The partial path is now the tile's worst at +0.184 ns. It has 14 gates,
where T18 had 40, but the gates lie far apart, and each takes 0.25 to
0.82 ns with its wire::

    g_lane1.u_lane1.sum_q[31]/Q  2.237   ->   part_data[9]/D  7.837   slack +0.184

The tile's register clock arrivals on its final database, read with the
nominal extraction by a script outside the flow, span 1.464 to 2.142 ns at
slow (0.678 ns) and 0.658 to 0.986 ns at fast (0.328 ns), against 0.973 ns
at slow in T18.

The tile's sign-off in the run (S36) passed every check. It ended SIGNOFF
FAIL only because the rows fce_tile:slack and fce_tile:routing stood in
signoff/pending with nothing left to fail::

    FAIL  slack        42 of 43 items passed
          fail pending/*: nothing fails under the pending row fce_tile:slack: remove the row
    FAIL  routing      6 of 7 items passed
          fail pending/*: nothing fails under the pending row fce_tile:routing: remove the row
    SIGNOFF FAIL fce_tile (not signed off): 26 passed; failed: routing, slack

An earlier sign-off of the same tile without the record (S35) also passed
DRC with the kit's extra decks, LVS, IR, the goals and the mutants.

The chip C28 of the same run missed setup. The repair after global routing,
chasing estimates about 2 ns worse than the routed extraction, had strung
30 rebuffer cells of buf_1 and buf_2 (3.3 ns) on the path from
u_tile0/part_data[97] into the combiner (flow figures of build/top)::

    stage    setup_wns  setup_tns  hold_wns  hold_tns overflow    drc    cells   cell_um2  util%
    4_cts       -2.363   -342.228     0.189     0.000        -      -    15794     320350   49.6
    5_1_grt     -1.759   -255.244     0.191     0.000        0      -    19856     357520   49.9
    5_route     -0.836     -9.293    -0.026    -0.029        0      0    19887     357689   49.9
    5_4_eco     -0.602     -1.258     0.038     0.000        0      0    19912     358007   49.9
    6_final     -0.602     -1.258     0.038     0.000        0      0    19912     358007   49.9

Its sign-off (S37) passed LVS, IR, antennas, the goals and every clock
item, the tx_ref synchronizers' slew among them, and failed setup, one DRC
window and the levels check, which reads the tile's failed verdict::

    OPEN  slack   fail setup/func/slow_1p08V_125C: -0.81883 ns, u_tile0/part_data[97] to
                  u_combiner.pair_low[106]$_DFF_PN0_/D; 19 of 5140 endpoints miss
    FAIL  clocks  fail pending/*: nothing fails under the pending row fce_top:clocks: remove the row
    FAIL  drc     fail rule/M3Fil.h: 1 of 'Min. Metal3 and Metal3:filler coverage ratio for any
                  800.0 x 800.0 um2 chip area [%]: 25.00' at (2800.00, 1200.00) in fce_top
    SIGNOFF FAIL fce_top (not signed off): 25 passed; failed: drc, clocks, levels; open: slack

The density window runs from (2400, 800) to (3200, 1600) um, all but 47 um
of it inside tile 2, at 24.613% against 25% (2,474 um2 short). Sign-off
checks no density on the tile itself (S36 and S38 note that density was
not checked), so the tile's fill is judged only in the chip. The flat timing of the run
(make targets) read -0.422 ns of setup, a chip-wide core_clk skew of 1.098
ns at slow, and transmit pad-time spreads of 1.083 and 1.017 ns at slow,
all against their limits; the receive lanes, insertion, utilization (tile
53.18%, chip 49.92%), channels (45.36 um) and IR (VDD 1.521%, VSS 1.127%
over both levels) met theirs. Scan flush passed through all 2 tile and 12
chip chains, the four-state reset check on 400 samples, and the long run
k_saturation. The whole invocation took 190 minutes and ended with exit
code 2, because the sign-off and the targets failed.

Chip runs C27 to C31
====================

- C27 (T18's views, the carry select, chip flow of f28b123) stopped in the
  tree step on DPL-0036 (wire3665 in the channel between tiles 2 and 3).
  With the wider reach of c6e6fde it ended at +0.228 ns setup and +0.140
  ns hold in the flow. Its sign-off S34, stopped before DRC and LVS to free
  the machine for the clean run, passed setup and the core_clk port skew
  (the early subtree moved since 7d6daa8) and failed the slew of
  u_reset.u_fifo_read_reset_sync.first_stage (277.96 ps at typ) and the
  capacitance of u_rx0.word[27]/Q (616.9 fF against 600). Its flat timing
  with T18 read a chip-wide skew of 1.014 ns, nearly all of it T18's own
  register spread.
- C29, the same on T18 with the transmit fence change, was stopped during
  placement for C30.
- C30 (T21, 0e7f1ba) skipped the repair after global routing: the routed
  chip read -1.624 ns, with gates of the combiner's second stage driving
  long nets unbuffered (a nand2_2 at 1.775 ns). Stopped after routing.
- C31 (T21, 1ab11ae) keeps that repair with the setup moves unbuffer,
  sizedown, sizeup, swap and clone, so that its design repair stays and no
  rebuffer cells are strung: -1.199 ns routed and -0.433 ns after the ECO.
  The ECO stage was run again with the slow stages of near-failing paths
  buffered (e9f826a, 78 buffers): -0.120 ns on one endpoint, tile 1's
  partial into u_combiner.pair_low, hold +0.039 ns::

    5_route     -1.199    -17.443    -0.067    -0.076        0      0    19519     354060   49.9
    5_4_eco     -0.433     -4.261     0.039     0.000        0      0    19526     354116   49.9
    5_4_eco     -0.120     -0.120     0.039     0.000        0      0    19605     355519   49.9
    6_final     -0.120     -0.120     0.039     0.000        0      0    19605     355519   49.9

  Its flat timing with T21 (make targets) read -0.181 ns setup and +0.020
  ns hold, a chip-wide skew of 1.056 ns at slow (from
  u_tx_fifo.gen_entry[0].value[50] of the top at 3.480 ns to a tile
  register at 4.536 ns) and transmit spreads of 1.070 and 1.022 ns at slow.

Sign-off run S39 on C31 (recorded in runs/signoff.csv) ended::

    FAIL  electrical  fail slew/func/slow_1p08V_125C: 3 pins over; worst _15683_/A 2.571 ns (at most 2.507)
    OPEN  slack       fail setup/func/slow_1p08V_125C: -0.21825 ns, u_tile3/part_data[72] to
                      u_combiner.pair_high[98]$_DFF_PN0_/D; 7 of 5140 endpoints miss
    FAIL  clocks      fail pending/*: nothing fails under the pending row fce_top:clocks: remove the row
    ERROR lvs         error inside/fce_tile: nothing shows that this macro is clean
    FAIL  drc         M3Fil.h at (2800, 1200) as in S37; M2Fil.c to M5Fil.c and
                      metal1_pin_Offgrid markers at the tiles' edges
    FAIL  levels      fail fce_tile: no run of its own has judged this GDS
    SIGNOFF FAIL fce_top (not signed off): 24 passed; failed: drc, lvs, clocks, electrical, levels; open: slack

The flow's stage report reads the nominal extraction (-0.120 ns); sign-off
scales the capacitance by 1.12 at slow (-0.21825 ns). The slew is on the net
of _15682_ (nand2_1 of the combiner's index match, part_index bits 17 and
49), which runs 700 um to its two loads unbuffered. S39 ran from the working
checkout with -D tile_work on the clean run's tile folder, and found no
sign-off of that tile at its own build/signoff/fce_tile: LVS, levels and
DRC then treated the tile as unsigned, and DRC checked inside it, where the
fill spacing and off-grid pin markers lie (S37, with the tile's sign-off in
place, checked only the density window). Those three items are therefore
not a judgement of the chip; a chip sign-off beside its tile's own run was
not made again. A second ECO round on a copy of C31 stopped at once: the
ECO's tile clock step expects the tile pins on the H leaves, which round
one had buffered (eco.tcl: 2 tile clock pins on the leaves, not 4).

Release runs
============

The pending rows of the tile were removed, T21's figures were taken into
runs/signoff.csv from the clean run's record, and
``signoff run signoff/fce_tile.toml --release`` on T21 (S38) ended::

    PASS  slack        42 of 42 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS fce_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release skips the kit's extra rule decks for a design of over 10,000
cells; S36 and S35 ran them on the same tile and passed. The chip's release
run was not made.

Open
====

- Chip setup: the paths from the tile partials into the combiner's pair
  sums, -0.21825 ns in S39 on C31 after one ECO round. A second chip ECO
  round needs the tile clock step to accept buffered tile pins.
- Chip slew: one combiner net 700 um long, unbuffered (2.571 ns against
  2.507); the chip ECO does not yet buffer slow edges off near-failing
  paths.
- A chip sign-off beside its tile's own sign-off folder, so that LVS,
  levels and DRC take the tile as signed off, on C31.
- Metal3 density of the chip in one window over tile 2 (24.613% against
  25%): the tile's Metal3 fill needs a margin that the chip's windows
  judge, since the tile's own sign-off checks no density.
- Chip-wide core_clk skew, 1.056 ns at slow in C31 against 0.8: the
  earliest sinks are now top registers behind the transmit FIFO's clock
  gates, about 0.4 ns before the tiles' earliest, and the tile's own spread
  is 0.678 ns.
- Transmit pad-time spread, 1.070 and 1.022 ns at slow against 1.0; it was
  0.799 and 0.532 ns in C27, before the transmit fence took the tx_ref
  reset synchronizers. Whether that change or the new tile moved it was not
  read.
