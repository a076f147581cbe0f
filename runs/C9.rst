..
   ===========================================================================
   C9.rst : chip runs C8 and C9 and sign-off runs S10 and S11
   ===========================================================================

=======================================
Runs C8 and C9: chip on tile run T13
=======================================

What called for them
====================

Sign-off run S7 (chip run C7, commit 6271515) left three timing items open:
setup -0.708 ns from the tiles' part_data outputs through the combiner
(4.15 ns of clock-to-output at a tile pin loaded with 275 fF, 1.73 ns of
slew), hold -0.031 ns at fast on transmit FIFO scan inputs, and 328.9 ps
of clock slew at typ on u_tx.lane1_shift[37], whose split buffer also fed
two reset synchronizer stages 1.5 mm away. runs/T13.rst has the tile side.

Changes
=======

- Tile outputs sized for 0.3 pF (tile run T13): the view gives part_data
  2.4 ns of clock-to-output at the chip (C9's global route report).
- Clock split by halving to 8 sinks within 200 um, with repeaters past
  400 um (commit 10b4dc7). In C8 the far reset synchronizers of tx_ref got
  three repeaters (clock_repeat_6_1 to 3).
- Hold margin 0.2 ns at the chip, for the 0.131 ns that S7 read below the
  flow's figure (commit 10b4dc7).
- Legalization after the tree at the placement stage's reach (commit
  cefc4e3): C8 stopped after the tree on DPL-0036, one long-wire buffer of
  the repair (wire3517) left unplaced at the default reach of 500 sites.
- Tile arms delayed only while the tiles stay early (commit cefc4e3). On
  T13's views the tile registers came 0.391 ns before the top's; C8 put a
  0.756 ns delay cell (sg13g2_dlygate4sd3_1) on each arm, which left them
  0.345 ns after the top's, and its worst path at global route (-0.820 ns)
  ran from u_tile1/part_data[24] through the combiner into pair_low[49].
  C9 kept the tiles 0.391 ns early.
- Fill in gaps too narrow for the big pattern, and the tile's own fill
  (commit 1deb5c8).

Results
=======

.. table:: Table 1. Chip timing by run, slow setup and fast hold, ns

   =====  =========  ===========  ==========  ==========  ==========
   Run    Tile views Stage        WNS         TNS         Hold
   =====  =========  ===========  ==========  ==========  ==========
   C7     T12        final        -0.572      -5.00       -0.031
   S7     T12        sign-off     -0.708      n/a         -0.031
   C8     T13        cts          -1.645      -219.65     +0.097
   C8     T13        grt          -0.820      -64.89      +0.190
   C9     T13        cts          -1.612      -191.13     +0.098
   C9     T13        grt          -0.532      -53.32      +0.190
   C9     T13        final        +0.267      0.000       +0.080
   =====  =========  ===========  ==========  ==========  ==========

C8 was stopped in detailed routing once its global route figures showed
the delay cells on the tile arms. The stage figures come from the flow's
own reports (build/top/figures.txt); the final one is on the flow's
extraction of the routed chip.

Sign-off run S10 (commit cefc4e3) found nothing left under the open rows
for the chip's slack and clocks and asked for their removal::

    FAIL  clocks       31 of 32 items passed
            fail pending/*: nothing fails under the pending row fce_top:clocks: remove the row
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row fce_top:slack: remove the row

It also failed mutants, 25 of 30 against 26: the new reset of the lanes'
sums (u_tile1.g_lane1.u_lane1.sum_q never reset) survived every run.
resets_soft now ends with a core reset while the sums are live (commit
ed48863), which catches it, and the chip's mutant check passed 26 of 30 in
a run of the function checks alone. S10 stopped in its DRC decks, with no
verdict written, and was not used further; run S11 repeats the whole
sign-off on the same layout with the new bench case.

The project's own checks on the final netlists of T13 and C9 (make targets,
scan flush):

- Scan flush: both tile chains and all 12 chip chains pass.
- Flat timing: setup -0.681 ns at slow in func, on the tile's partial sum
  path (u_tile0/u_lane0.sum_q[34] into part_data), and hold -0.009 ns at
  fast on a bank RAM input of u_tile0 (u_issue.write_data[4] into
  u_bank0.u_sram). Receive and transmit targets pass (receive insertion
  1.182 / 1.191 ns, capture spread 0.113 / 0.230 ns, transmit pad-time
  spread 0.468 / 0.486 ns, slow).
- core_clk insertion to tile registers 4.536 ns (at most 6.0), skew
  chip-wide 1.128 ns (at most 0.8): the earliest register is a coefficient
  RAM read register in u_tile2 (3.702 ns), the latest a receive reset view
  synchronizer (4.830 ns).
- Utilization: tile 57.40% (53%), chip 51.25% (50%, within the tolerance
  of 2 points); channels 45.36 um.
- Static IR drop summed over both levels: VDD 1.256%, VSS 1.192% (3%).

Sign-off run S11 (``--record``, commit 6c19fb7's checks on C9's layout)
passed every check that had ended when this record was written: lock,
design, size, bench, coverage, structure, equivalence, rtl, gate-level
runs, crossings, placement, antenna, parasitics, electrical, slack,
corners, mutants, constrained, clocks, sdc, exceptions, grid, macros,
power, IR drop and LVS (24 of 24); routing is open under fce_top:routing.
Its DRC decks were still running. The density deck had ended on C9's
GDS::

    Metal1  35.55%   Metal2  34.87% (at least 35)   Metal3  41.12%
    109 markers: M3Fil.h 27, M4Fil.h 27, M2Fil.h 25, M5Fil.h 22,
                 M1Fil.h 4, AFil.g2 3, M2.j 1

and extra5 one M4.d marker. The Metal1 windows fell from 28 (S7) to 4
with the small pattern in narrow gaps. The windows over the tiles did not
improve, because C9 merged the tile's unfilled GDS (fixed in commit
6c19fb7, after S11 had started); run C10 rebuilds the chip with the
filled tile, from the same inputs otherwise, and repeated C9's placement
and tree figures exactly (-1.206 ns placed, -1.612 ns after the tree).

Run C10 (commit 6c19fb7) ended with C9's figures at every stage (+0.267 ns
setup, +0.080 ns hold on the flow's extraction) and a GDS with the filled
tiles. Its density deck (``signoff run --only drc``, out folder drc_c10),
read while the other DRC decks of that run were still going::

    Activ 36.55%  Metal1 37.36%  Metal2 38.42%  Metal3 44.75%
    Metal4 46.43%  Metal5 49.91%  TopMetal1 35.62%  TopMetal2 30.71%
    17 markers: M2Fil.h 8, M3Fil.h 6, M4Fil.h 2, AFil.g2 1

Every global density now passes. The 800 um windows left under 25% lie
over the tiles' RAM macros, which take no fill.
