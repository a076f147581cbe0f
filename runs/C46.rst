..
   ===========================================================================
   C46.rst : chip on tile T27 with the aligner and core reset mends
   ===========================================================================

=====================================================
Run C46: chip on tile T27, aligner and reset mends
=====================================================

What called for it
==================

Three faults of the chip were found by a probe after C45. The aligner could
tick 11 to 17 core cycles after the previous tick when a change of
CTRL.RX_EN restarted pairing on the other lane, and the combiner then missed
the indices whose partials no longer met at the four tile edges, with no
STATUS bit. RESET.CORE cleared the transmit FIFO's read side at any moment of
tx_ref under a sequencer that it did not reset, which could frame a word of
mixed data near a word boundary and set TX_EMPTY after every core reset.
Flat timing, the only measure of the clock and lane targets across both
levels, read the flow's nominal extraction at slow and fast alike.

The mends are in the RTL of the top and in the project's flat timing
(commits ed8a764, 3e2dda7, 193e352 and fe88b46): ticks at least 27 core
cycles apart, a core reset that flushes the FIFO at tx_ref edges through a
held request, and flat timing on the per-corner parasitics of both sign-off
runs. The tile RTL is unchanged, so the tile was rebuilt from an empty build
folder as T27, which repeats T26 in every stage figure, and signed off again
(S59). C46 was built on T27's views from an empty chip folder at commit
c969d68.

Result
======

The flow ran to GDS in 49 minutes (build/top/figures.txt)::

    stage    setup_wns  setup_tns  hold_wns  hold_tns overflow    drc    cells   cell_um2  util%  parasitics
    4_cts       -2.889   -394.564     0.160     0.000        -      -    16431     323241   49.6  estimated
    5_1_grt     -2.902   -464.759     0.173     0.000        0      -    20656     365614   50.0  estimated
    5_route     -1.305    -41.681     0.066     0.000        0      0    20708     365897   50.0  extracted_scaled
    5_4_eco     -0.076     -0.076     0.064     0.000        0      0    20677     365696   50.0  extracted_scaled
    5_5_eco      0.176      0.000     0.064     0.000        0      0    20669     365580   50.0  extracted_scaled
    6_final      0.176      0.000     0.064     0.000        0      0    20669     365580   50.0  extracted_scaled

The stage report now reads the extraction scaled per corner, as the tile's
does, so the routed rows are not comparable with C45's unscaled ones. The
placement placed 432 spare cells in 24 groups.

The tree stage's window check passed at slow and reported 180 registers of
the transmit FIFO above the window at fast (top_clock_window.rpt)::

    corner  pin_min  pin_max    floor  ceiling  top_min top_mean  top_max insertion  below  above
    slow     2.777    2.779    4.274    4.874    4.435    4.587    4.741    4.874      0      0
    fast     1.115    1.116    1.406    2.006    1.793    1.912    2.060    2.060      0    180

The routed-database ECO added one clock cell in its first round, as on C45:
a buf_8 ahead of the transmit divider's clock pin, on the tx_ref pad's net
with 0.368 ns of slew. Its estimate with both corners loaded put the top's
registers at 4.323 to 4.953 ns at slow.

Sign-off
========

S60, the first sign-off run of C46, failed its crossings check on three
items that the new reset logic made stale: the flush's return crossing from
u_flush_sync.sync_out was not listed, two names of the flush entry matched
nothing, and u_tx_reset_sync.second_stage matched nothing, because the tx
domain and the FIFO's read side now take one request and synthesis merges
their synchronizers into u_fifo_read_reset_sync. With the entries corrected
(``--only crossings``: 13 of 13) S60 was stopped and run again as S62::

    SIGNOFF OPEN fce_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    figures: ... power_mw=69.477 period_ns=7.142 setup_slack_ns=0.17649 hold_slack_ns=0.063565

The chip takes 69.48 mW on the workload against the goal of 112 mW (136.31
mW in 1.1, S49), each tile counted with the 10.29 mW of S59. IR drop is
0.621% on VDD and 0.475% on VSS at the top. The mutant check caught 25 of 30
(survivors 2, 6, 15, 20 and 25), as on the 2.0 RTL before the mends. Two of
them, 6 and 20, sit in the aligner's lane FIFOs, where a word meets a held
tick; the rx_fast run (commit 399ff76) catches both, and S63 runs sign-off
again with it::

    SIGNOFF PASS fce_top: 30 passed; not applicable: frozen, rebuilt, faults, record

S63 caught 27 of 30 (survivors 2, 15 and 25). Its own bench alone, which
binds at a release, still catches 25, so the row of signoff/pending for
survivor 25, whose proof sign-off leaves undecided, is taken out now and is
needed again at a release.

Own checks
==========

Flat timing with the per-corner SPEF of S62 and S59 first read setup
-0.135 ns inside u_tile0 at slow (g_lane1 addend_i[1] to sum_i[64]), which
the tile's own timing put at +0.163 ns on the same SPEF. Cell by cell the
flat delays were about 4% larger: flat timing read the kit's libs.ref
standard cell views (revision 0.1.4), the flow and sign-off the platform's
(revision 0.1.3). With the platform's views (commit 2363b47)::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
    func   slow        0.143        0.000      0.240        0.000
    func   fast        1.938        0.000      0.063        0.000
    shift  slow        1.750        0.000      0.240        0.000
    shift  fast        5.072        0.000      0.063        0.000

Every clock and lane target of the requirements is met (README, Table 1).
The 2.0 targets of the specification, section 13.7, are missed on two
figures, listed in signoff/pending: the chip-wide skew at slow, 0.676 ns
against 0.60 (0.404 ns at fast), from the transmit FIFO's earliest gated
registers (4.324 ns) to the latest tile register (5.000 ns), and the tile's
register spread at slow, 0.467 ns against 0.45 in every tile. The transmit
pad-time spread is 0.904 ns on lane 0 at slow against 1.0 ns, against 0.720
ns on the 1.1 chip. Utilization is 52.92% for the tile and 49.98% for the
chip, the channels 45.36 um, and IR over both levels 0.702% on VDD and
0.531% on VSS. The scan flush passed through the tile's 2 and the chip's 12
chains of the final netlists, with 24 and 144 tied spare flops outside them.

Not run on C46: the clear-arc timing (design review C10), the release runs,
the hand-off and the integration notes' tables.
