..
   ===========================================================================
   C25.rst : make signoff from a clean clone at 8216b56 (tile T16, chip C25, sign-off S28 and S29)
   ===========================================================================

=================================================
A clean rebuild by make signoff at commit 8216b56
=================================================

How it was run
==============

A fresh clone of the repository with its build folder empty, on the same
machine with the flow pinned as in every other run:

1. At commit 7b56878: ``make tile-final`` and
   ``TILE_ABSTRACT_SOURCE=6_final make tile-abstract``, the first two steps
   of make signoff, from the empty folder (93 minutes, three ECO rounds
   included). This is run T16.
2. The clone was moved to commit 513697b and make signoff started; it was
   stopped during the chip's placement, when the tile clock pin balance of
   the ECO was added, and the chip's folder was emptied.
3. At commit 8216b56: ``make signoff TOP_CORES=8``. Make found the tile's
   stages up to date (the commits after 7b56878 change no input of the
   tile's stages, which make compares by content), wrote the tile's views
   again, built the chip from synthesis (run C25), ran the signoff command
   at both levels (S28, S29) and the project's checks.

Step 3 took 140 minutes (10:32 to 12:52), and the tile of step 1 93 minutes.

Results
=======

- T16, the tile: every stage figure as T15's (route -0.898 ns with
  sign-off's scaling, ECO rounds -0.270, -0.184 and +0.068 ns, hold
  +0.059 ns, 32,003 cells of 471,329 um2). Its Liberty views, LEF and final
  netlist are byte for byte T15's; its GDS differs in its bytes (not
  compared further).
- C25, the chip: every stage figure as C22 to the ECO and as C24 after it::

      stage    setup_wns  setup_tns  hold_wns
      4_cts       -1.424   -149.220     0.192
      5_1_grt     -0.581    -22.778     0.198
      5_route     -0.271     -1.436     0.015
      5_4_eco     +0.170      0.000     0.059

- S28, the tile's sign-off::

      SIGNOFF PASS fce_tile: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

  (the lock check is not applicable in a clone without the locked limits'
  source; setup +0.068 ns, hold +0.059 ns).
- S29, the chip's sign-off::

      SIGNOFF OPEN fce_top (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, faults, record
      PASS  slack        36 of 36 items passed, 227 s
      PASS  clocks       31 of 31 items passed, 308 s
      PASS  lvs          24 of 24 items passed, 1725 s
      PASS  drc          3 of 3 items passed, 2158 s
      PASS  levels       1 of 1 items passed, 0 s

  setup +0.077 ns at slow, hold +0.051 ns at fast, IR drop 1.09%.
- The project's checks::

      FLAT TIMING PASS   setup +0.082 ns (func, slow), hold +0.026 ns (func, fast)
                         core_clk skew chip-wide 0.784 ns at slow against 0.8, 0.481 ns at fast
                         core_clk insertion to tile registers 4.534 ns against 6.0
      FAIL  tile utilization   57.48% against 53% (+4.48 points, tolerance 2)
      PASS  top utilization    51.32% against 50% (+1.32 points, tolerance 2)
      CHANNELS PASS      45.36 um between the tiles of each column against 50
      PASS  VDD drop     1.226% of the supply, tile 0.134 and top 1.092, against 3.0
      PASS  VSS drop     1.086% of the supply, tile 0.148 and top 0.938, against 3.0
      scan_flush: PASS 2 chains flushed (tile), PASS 12 chains flushed (chip)
      xcheck: PASS 400 samples and 86 forwarded clock edges after release,
              every output and probe defined

  make signoff exited with status 2: the chip's sign-off is open on routing
  (pending row fce_top:routing) and tile utilization is missed (pending
  row targets_utilization_tile).

Chip sign-off ran alone on the machine (about 30 GB at its peak).
