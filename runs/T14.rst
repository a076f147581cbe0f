..
   ===========================================================================
   T14.rst : tile runs T14a to T14c (ECO on the routed tile), sign-off S12 and S14
   ===========================================================================

==============================================
Runs T14a to T14c: ECO on the routed tile
==============================================

What called for it
==================

Sign-off run S8 (tile run T13) read setup -0.898 ns at slow on 65 endpoints,
hold -0.047 ns at fast on four inputs, six clock pins over 150 ps of slew at
typ and two port registers 0.502 ns from the mean (runs/T13.rst). The
flow's own extraction of the same tile read -0.444 ns: sign-off writes the
slow corner's SPEF with ``*C_UNIT 1.12 PF`` and the fast corner's with 0.88,
so its slow corner counts 12% more capacitance than the flow did.

Changes
=======

- Stage reports and the tile's timing views read the nominal extraction
  with the capacitance unit scaled as sign-off scales it (commit fb84cb2).
  With it, the flow read T13 at -0.898 ns, the figure of S8.
- ECO stage on the routed database (tile-eco, commits fb84cb2 and 67ea208),
  from the detailed router's result (5_route_pre_eco.odb):

  - extraction in a session of its own: in the same session the detailed
    router afterwards read routed nets of SRAM and port pins as
    non-orthogonal wires and stopped (DRT-1010);
  - a buf_8 at the centre of the six registers that clknet_2_0_0__28040_
    fed from 280 um away;
  - the single-sink split buffers ahead of the two port registers over
    0.45 ns late at slow are removed (before the incremental global route,
    which stopped on GRT-0703 when they were removed inside it);
  - sizing up in place (sizeup and pin swaps, margin 0.10 ns), hold repair
    at fast (margin 0.05 ns), legalization with every other cell locked,
    the touched nets routed again, antenna repair, fill cells;
  - a round 2 on round 1's routed result, which takes back sizes that
    legalization would move over 6 um (commit 67ea208). Its first run,
    T14b, put two taken-back cells at their old places in the orientation
    of the row that legalization had moved them to, so their supply pins
    missed the rails and the final report stopped (PSM-0069 on _46164_ and
    place7789); the orientation is restored since.
  - round 2 also puts a buf_4 beside each driver that the library has in
    no larger size and whose pins see over 1.2 ns of slew at slow, read on
    the extracted nets before any change (14 drivers in T14c, xor2_1,
    xnor2_1, nand3_1, nor3_2 and o21ai_1). The library has no xor2 larger
    than sg13g2_xor2_1, which is why sizing never mended _46796_ and
    _46185_. Run T14c is round 2 on T14a with both fixes.

Results
=======

.. table:: Table 1. Tile timing through the ECO, slow setup and fast hold, ns

   =====  ========  =========================  ========  ========  ========
   Run    Commit    Stage                      WNS       TNS       Hold
   =====  ========  =========================  ========  ========  ========
   T13    1deb5c8   route, sign-off scaling    -0.898    -23.38    -0.081
   T14a   fb84cb2   ECO round 1 (estimate)     +0.104    0.00      +0.058
   T14a   fb84cb2   ECO round 1, extracted     -0.270    -0.83     +0.059
   S12    fb84cb2   sign-off of T14a           -0.270    -0.83     met
   T14b   67ea208   ECO round 2 (estimate)     +0.100    0.00      +0.059
   T14b   67ea208   ECO round 2, extracted     -0.179    -0.66     +0.059
   T14b   67ea208   finish                     stopped   n/a       n/a
   T14c   e6bafba   ECO round 2 (estimate)     +0.101    0.00      +0.059
   T14c   e6bafba   ECO round 2, extracted     -0.184    -0.43     +0.059
   S14    e6bafba   sign-off of T14c           -0.184    -0.43     met
   S16    e6bafba   sign-off of T14c again     -0.184    -0.43     met
   =====  ========  =========================  ========  ========  ========

Hold at the flow is with both corners loaded; sign-off reads each corner in
a run of its own. Round 1 routed 172 nets again (detailed routing from
1,962 violations to none, then four antenna nets mended), round 2 routed
18. Two further attempts are not in the flow: freeing the changed cells'
neighbours within 20 um for legalization, the incremental global route
stopped on GRT-0183; within 10 um, with the tree's non-default rules taken
off, detailed routing began at 13,993 violations, since the moved
neighbours sat under the wires of untouched nets, and the run was stopped.

In both rounds the session's estimate is 0.3 to 0.4 ns better than the
extraction of the routed result. Round 1 moved resized cells in the dense
adder rows up to 89 um (place7790, a buf_8 made buf_16) and round 2 takes
such sizes back, but the worst path still ends in an xor2_1 (_46185_) whose
routed net to part_data[15] takes 1.21 ns at slow, which the incremental
global route of the session read much shorter.

Sign-off run S12 on T14a (``--record``, 26 checks pass, DRC on the filled
GDS and LVS among them)::

    FAIL  electrical   17 of 19 items passed
      fail slew/func/slow_1p08V_125C: 4 pins over; worst _46798_/B 2.626 ns
           (at most 2.507), _46884_/A 2.622 ns (at most 2.507)
    OPEN  slack        41 of 42 items passed
      fail setup/func/slow_1p08V_125C: -0.26999 ns (at least 0),
           u_lane0.sum_q[0]$_DFFE_PN0P_/Q to part_data[15]$_DFFE_PN0P_/D;
           4 of 5243 endpoints miss, by 0.825 ns in all
    FAIL  clocks       10 of 11 items passed
      fail pending/*: nothing fails under the pending row fce_tile:clocks:
           remove the row

Hold passes at every corner, and the clock checks pass (port skew
0.438 ns against 0.5, worst clock-pin slew 125 ps at typ against 150); the
pending row for the clocks was removed. The slew miss is new: _46796_, an
xor2_1, drives a routed net to _46798_ 170 um away, whose load round 1
sized up. The ECO's slew step (round 2) sizes up the drivers of pins over
90% of the limit, but in the session the net read under it; it is listed
under fce_tile:electrical.

Run T14c (round 2 on T14a, buffers beside 14 weak drivers, sizing, six
sizes taken back, 47 nets routed again) and its sign-off run S14
(``--record``): the slew miss is gone (the pending row was removed), the
clock checks pass, and setup misses by 0.184 ns on three endpoints::

    OPEN  slack        41 of 42 items passed
      fail setup/func/slow_1p08V_125C: -0.18353 ns (at least 0),
           u_lane0.sum_q[34]$_DFFE_PN0P_/Q to part_data[69]$_DFFE_PN0P_/D;
           3 of 5243 endpoints miss, by 0.4262 ns in all

The path now runs through the nand2_2 cells that round 1 sized up and
legalization moved up to 67 um (_46883_, _46885_, _46888_: 0.55, 0.48 and
0.41 ns on their routed nets); round 2 takes back only sizes that it
makes itself. T14c was built in a folder of its own, with the same scripts
that make tile-final runs (ECO round 2, finish, fill, views one corner a
session), while sign-off run S13 of the chip still read T14a's files.

S14's verdict was FAIL only on the pending list: it still held the slew row
that T14c had mended, and the command fails a row under which nothing
fails. Run S16 (``--record``) repeated the whole tile sign-off with the row
removed::

    SIGNOFF OPEN fce_tile (not signed off): 28 passed; open: slack

with port skew 0.439 ns (limit 0.5), worst clock-pin slew 126 ps at typ
(limit 150) and DRC and LVS passing on the filled GDS.
