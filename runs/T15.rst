..
   ===========================================================================
   T15.rst : tile run T15 (ECO round 3), sign-off S18 and S19
   ===========================================================================

===========================================
Run T15: third ECO round on the routed tile
===========================================

What called for it
==================

Sign-off runs S14 and S16 (tile run T14c) read setup -0.184 ns at slow on
three endpoints, the only open check of the tile (runs/T14.rst)::

    OPEN  slack        41 of 42 items passed
      fail setup/func/slow_1p08V_125C: -0.18353 ns (at least 0),
           u_lane0.sum_q[34]$_DFFE_PN0P_/Q to part_data[69]$_DFFE_PN0P_/D;
           3 of 5243 endpoints miss, by 0.4262 ns in all

The three paths (into part_data[69], part_data[19] and u_lane0.addend_q[26])
lose most of their time in a few gates that drive long routed nets:
nand2_2 cells of the adder rows (0.41 to 0.55 ns into 45 to 133 fF), xor2_1
and xnor2_1 (0.47 to 0.86 ns) and an o21ai_1 (0.81 ns into 49 fF). None has
a larger size in the library, or one that legalization would leave in its
row, and the sizing of rounds 1 and 2 read these nets on the incremental
global route, 0.3 to 0.4 ns better than their extraction.

Change
======

Round 3 of the ECO stage (commit 58f7e01) reads the extraction of round 2's
routed result with sign-off's scaling (x1.12 at slow), walks every path
within 0.10 ns of failing at slow (17 paths), and puts a buffer beside each
gate on them whose own delay exceeds 0.28 ns into more than 20 fF: buf_8
above 70 fF, buf_4 below. The decision uses only the extracted figures read
before any change. On T14c it buffered 14 gates::

    ECO: sg13g2_buf_8 after _46883_ (sg13g2_nand2_2, 0.550 ns into 133.3 fF, 2 loads)
    ECO: sg13g2_buf_8 after _44130_ (sg13g2_xnor2_1, 0.859 ns into 77.2 fF, 5 loads)
    ECO: sg13g2_buf_4 after _44143_ (sg13g2_o21ai_1, 0.808 ns into 49.2 fF, 1 loads)
    ECO: sg13g2_buf_4 after _46177_ (sg13g2_xor2_1, 0.547 ns into 35.5 fF, 1 loads)

Sizing with round 2's take-back of far-moved sizes (16 taken back over three
passes), hold repair at fast, legalization with every other cell locked and
routing of the 95 touched nets follow, as in round 2. The session's own
estimate read -0.204 ns after the round (the inserted buffers' nets are
estimated by the incremental global route); the extraction of the routed
result reads +0.068 ns. The tile's GDS was finished with the chopped Metal2
fill of commit 27b691b (Metal2 fill 0.32 mm2, 23.3% of the tile, against
0.19 mm2 and 13.8% in T14c).

Results
=======

.. table:: Table 1. Tile timing through the ECO rounds, slow setup and fast hold, ns

   =====  ========  =========================  ========  ========  ========
   Run    Commit    Stage                      WNS       TNS       Hold
   =====  ========  =========================  ========  ========  ========
   T14c   e6bafba   ECO round 2, extracted     -0.184    -0.43     +0.059
   T15    58f7e01   ECO round 3 (estimate)     -0.204    -0.38     +0.059
   T15    58f7e01   ECO round 3, extracted     +0.068    0.00      +0.059
   S18    27b691b   sign-off of T15            +0.068    0.00      +0.059
   S19    27b691b   sign-off of T15 again      +0.068    0.00      +0.059
   =====  ========  =========================  ========  ========  ========

The figures of T15 come from its stage report (5_6_eco, extraction with
sign-off's scaling); S18 and S19 are the command's own. T15 has 32,003
cells of 471,329 um2 (T14c: 31,975 and 470,782).

Sign-off run S18 (``--record``, T15 built in a folder of its own with the
scripts of make tile-eco and tile-final, ``-D tile_work``) passed every
check but the pending list, which still held the setup row::

    FAIL  slack        42 of 43 items passed, 90 s
      fail pending/*: nothing fails under the pending row fce_tile:slack: remove the row

The row was removed, S18's folder moved out of build/signoff (the chip's
levels check takes the report that it finds there for the tile's GDS), and
run S19 (``--record``) repeated the whole tile sign-off::

    figures: ... setup_slack_ns=0.067956 hold_slack_ns=0.058847 timed_endpoints=12878 ...
    SIGNOFF PASS fce_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.068 ns at slow, hold +0.059 ns at fast, port skew 0.438 ns
(limit 0.5), worst clock-pin slew 125 ps at typ (limit 150), DRC with the
extra rule decks and LVS passing on the filled GDS, and an IR drop of 0.148%.

What was not done
=================

- T15 was made by running round 3 on T14c's folder copy with the stamps of
  rounds 1 and 2 touched, since their code paths did not change; the clean
  rebuild of make signoff (runs T14d and C15, runs/runs.rst) ran on the commit before
  round 3.
- Utilization stays over the specification's 53% (57.48% by sign-off's
  definition, open item targets_utilization_tile).
