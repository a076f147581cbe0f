..
   ===========================================================================
   C16.rst : make signoff from a clean clone (T14d, C15, S21, S22), chip runs C16 to C18, sign-off S24 and S25
   ===========================================================================

================================================================
A clean rebuild by make signoff, and the chip rebuilt on T15
================================================================

The clean rebuild
=================

``make signoff TOP_CORES=8`` ran in a fresh clone of commit 19b1037 (before
the third ECO round, the chopped Metal2 fill and the decaps), with its build
folder empty and the flow pinned as in every other run. It took 184 minutes
(tile to GDS and views 70, chip 33, then both sign-off runs and the own
checks). Its runs:

- T14d, the tile: the same figures as T14c in every stage report (route
  -0.898 ns with sign-off's scaling, round 1 -0.270, round 2 -0.184 ns, TNS
  -0.426 ns, hold +0.059 ns, 31,989 cells of 470,987 um2), so the tile flow
  repeats exactly at six threads.
- S21, its sign-off: ``SIGNOFF OPEN fce_tile (not signed off): 27 passed;
  open: slack`` (setup -0.184 ns; the lock check is not applicable in a
  clone without the locked limits' source).
- C15, the chip, placed by make on T14c's views from synthesis: route
  -0.774 ns, after the chip ECO -0.086 ns and hold -0.004 ns in the flow's
  unscaled extraction.
- S22, its sign-off, was stopped by the kernel's out-of-memory killer 27
  minutes in, during DRC and LVS, because another chip sign-off (a first
  start of S23 on C14) and chip run C16 ran on the machine at the same time;
  each chip sign-off holds about 14 GB in one process and 3 to 4 GB in each
  deck. Before it stopped, slack had failed::

      FAIL  slack        33 of 36 items passed, 494 s
        fail setup/func/slow_1p08V_125C: -0.30684 ns (at least 0),
             u_rx0.toggle_seen$_DFF_PN0_/Q to u_aligner.smp_data[87]$_DFFE_PN0P_/D;
             79 of 5140 endpoints miss, by 13.53 ns in all
        fail hold/func/fast_1p32V_m40C: -0.002501 ns (at least 0),
             u_tx_fifo.gen_entry[2].value[48]$_DFF_P_/Q to u_combiner.word[71]$_DFF_PN0_/SCD
    OPEN  routing      5 of 6 items passed

- The own checks of make signoff on T14d and C15: flat timing setup -0.200 ns
  and hold -0.028 ns (fail), chip-wide core_clk skew 1.612 ns (fail), tile
  utilization 57.45% (fail), channels 45.36 um, summed IR drop 1.212% (VDD)
  and 1.248% (VSS), scan flush 2 of 2 tile chains and 12 of 12 chip chains,
  four-state reset check: pass. make signoff exited with a failure, as it
  must with these misses.

The failing path of C15 is launched by u_rx0's registers at 5.08 ns of
core_clk latency and captured in the aligner at 3.55 ns: the top's register
tree spreads its sinks over 1.5 ns (the skew target's miss), and C11 had
closed only on T14a's views. The first start of run S23 (C14 again, after
its DRC row was mended) was stopped by the same out-of-memory event; a
second start was stopped by hand for S24, since C16 replaces C14.

Chip run C16
============

make top-final from synthesis in an empty folder at commit 21295b7, on the
views and GDS of tile run T15: the chip a clean rebuild at this commit would
make from T15. Stage figures (the flow's extraction, not scaled)::

    stage    setup_wns  setup_tns  hold_wns
    4_cts       -1.763   -203.759     0.190
    5_1_grt     -1.051    -81.958     0.190
    5_route     -0.682     -5.033     0.008
    5_4_eco      0.134      0.000     0.068

with 180,059 decaps over 2.60 mm2 in the final step. T15's views let the
chip ECO close where T14c's left C15 at -0.086 ns; the register tree's
spread is unchanged (see the own checks below).

Sign-off run S24 (C16 with T15's views and GDS, ``--record``)::

    PASS  slack        36 of 36 items passed, 209 s
    FAIL  clocks       29 of 31 items passed, 348 s
            fail slew/func/typ_1p20V_25C: 160.02 ps (at most 150), u_tx.divider$_DFF_PN0_/CLK; 1 of 2315 pins over
            fail slew/shift/typ_1p20V_25C: 160.02 ps (at most 150), u_tx.divider$_DFF_PN0_/CLK; 1 of 2315 pins over
    OPEN  routing      5 of 6 items passed, 815 s
    PASS  lvs          24 of 24 items passed, 1453 s
    PASS  drc          3 of 3 items passed, 1896 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... setup_slack_ns=0.014301 hold_slack_ns=0.067811 ...
    SIGNOFF FAIL fce_top (not signed off): 28 passed; failed: clocks; open: routing

The divider of the forwarded transmit clock stayed, by the tree step's
choice of the tap with the smallest lane spread, on the tx_ref pad's own
output net, which runs 455 um on to the tree's root buffer; the divider
sits 73 um from the pad, but the pad cell drives the whole net. C14, on
C11's tree, passed this check.

Own checks on T15 and C16 (run by hand with make targets' scripts): flat
timing setup +0.077 ns and hold +0.028 ns in both modes; core_clk insertion
to tile registers 4.509 ns at slow; chip-wide core_clk skew 1.288 ns at slow
(0.665 ns at fast) against 0.8, from u_tile1's RAM read register (3.742 ns)
to u_rx1's reset synchronizer (5.030 ns); receive insertion 1.192 and
1.187 ns, capture spread 0.113 and 0.212 ns, transmit pad-time spread 0.603
and 0.495 ns at slow; tile utilization 57.48% (miss), chip 51.24%;
channels 45.36 um; scan flush of all 12 chip chains passes; summed IR drop
1.110% (VDD) and 1.099% (VSS) from S19 and S24.

Chip runs C17 and C18
=====================

- C17 (not in the flow): the tree step barred the pad's own net from the
  divider's choice of tap. The divider went to the root buffer's output
  (clknet_0_tx_ref_core), but the changed tree changed the repairs and the
  routing after it as well: the chip ECO ended at -0.156 ns in the flow's
  extraction, on a path from u_tile3's part_data into the combiner through
  two hold delay cells (0.65 ns each). The change was taken back.
- C18 (the flow of commit c21c830): C16's routed database through the chip ECO
  again, which now puts a buf_8 beside any register clock pin that a pad
  cell drives with over 0.2 ns of slew at slow. Only the divider's pin
  qualified (0.258 ns); otherwise the ECO made C16's changes again (18 cells
  sized up, 6 hold buffers; 56 nets routed again against C16's 54), and the
  flow reads +0.139 ns and hold +0.068 ns (C16: +0.134 / +0.068).

Sign-off run S25 (C18 with T15's views and GDS, ``--record``)::

    PASS  slack        36 of 36 items passed, 179 s
    PASS  clocks       31 of 31 items passed, 228 s
    OPEN  routing      5 of 6 items passed, 765 s
    PASS  lvs          24 of 24 items passed, 1241 s
    PASS  drc          3 of 3 items passed, 1749 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... setup_slack_ns=0.019555 hold_slack_ns=0.067857 ...
    SIGNOFF OPEN fce_top (not signed off): 29 passed; open: routing

The one open check is the locked limit's count of the bond pads' TopMetal2
ports (fce_top:routing). Own checks on T15 and C18 (make targets' scripts,
run by hand): flat timing setup +0.082 ns and hold +0.028 ns; core_clk
insertion 4.509 ns at slow; chip-wide core_clk skew 1.288 ns (0.665 ns at
fast) against 0.8; receive insertion 1.192 and 1.187 ns, capture spread
0.113 and 0.212 ns, transmit pad-time spread 0.603 and 0.620 ns at slow;
tile utilization 57.48%, chip 51.24%; channels 45.36 um; all 12 chip chains
flush; summed IR drop 1.110% (VDD) and 1.099% (VSS) from S19 and S25.
