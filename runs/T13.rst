..
   ===========================================================================
   T13.rst : tile run T13 and its sign-off run S8
   ===========================================================================

==========================================
Run T13: unmasked partial sums, tile fill
==========================================

What called for it
==================

Sign-off run S5 (tile run T12, commit fb69325) read its worst setup path at
the slow corner from a lane's loaded flag into the partial sum register::

    Startpoint: g_lane1.u_lane1.loaded[2]$_DFFE_PN0P_
    Endpoint: part_data[115]$_DFFE_PN0P_
     3  12.2958  0.1048  0.3532  2.2921 ^ g_lane1.u_lane1.loaded[2]$_DFFE_PN0P_/Q
     7  69.9703  0.1319  0.2560  2.5481 ^ place9636/X (sg13g2_buf_4)
     9 208.0938  0.3413  0.4147  2.9627 ^ place9633/X (sg13g2_buf_4)
     8 157.6153  0.2651  0.4551  3.4179 ^ place9632/X (sg13g2_buf_4)
     6  66.0942  0.4214  0.5178  3.9357 ^ place9630/X (sg13g2_buf_1)
     2  46.5387  0.4842  0.5993  4.5350 v _41794_/Y (sg13g2_nand2_1)
     ...
                                        -0.8145   slack (VIOLATED)

Each loaded flag masked the 66 bits of its link's two sums, and its buffer
tree took 1.64 ns. Sign-off run S7 (chip run C7) read its worst path from a
tile output into the combiner::

     4  275.0405  1.7303  4.1545  6.6888 ^ u_tile1/part_data[51] (fce_tile)
     2   12.6979  0.3621  0.7115  7.4003 v _11778_/X (sg13g2_xor2_1)
     ...
                                        -0.708    slack (VIOLATED)

The tile's output buffers (sg13g2_buf_1) had been sized for the 0.05 pF of
the tile SDC, and the chip's wires to the combiner load them with up to
0.27 pF (extracted SPEF of C7).

Changes
=======

- RTL (commit 2e6b8e4): each link's sum is reset and cleared together with
  its loaded flag, so it reads zero whenever the link is unloaded, and the
  tile adds the sums without a mask. Outputs are the same cycle for cycle:
  in every state a sum equals its old value when loaded and zero when not,
  and the addend reads a sum only while it is loaded. The bench passes at
  both levels and the four-state reset check passes.
- Tile SDC (commit c5be212): set_load 0.3 pF on the outputs. The view of
  T13 gives part_data[51] 2.49 ns of clock-to-output at 0.312 pF (T12's
  view: 4.14 ns at 0.30 pF).
- Global route (commit c5be212): the stronger output buffers by the east
  edge left the first attempt 44 gcells over (38 on Metal5, 6 on Metal3,
  one track of 24 each, all between x = 864 and 885 um). With no reserve on
  Metal5 and 0.30 on Metal3, global routing ended with no overflow.
- Clock split (commit 10b4dc7): sinks grouped by halving to 8 sinks within
  200 um, repeaters past 400 um. In T13 it placed 43 buffers and 18
  repeaters.
- Fill (commit 1deb5c8): the tile's GDS gets Metal1 to Metal5 and device
  fill in 6_finished.gds (286,517 shapes), which its sign-off and the chip
  read.

Results
=======

.. table:: Table 1. Tile timing by stage, slow setup and fast hold, ns

   =====  ======  =============  ==========  ==========  ==========
   Run    Commit  Stage          WNS         TNS         Hold
   =====  ======  =============  ==========  ==========  ==========
   T12    fb69325 grt            -0.125      -0.14       +0.095
   T12    fb69325 route (SPEF)   -0.308      -1.84       +0.002
   T12    fb69325 sign-off (S5)  -0.814      -15.06      -0.001
   T13    1deb5c8 cts            -0.033      -0.03       +0.092
   T13    1deb5c8 grt            +0.012      0.00        +0.099
   T13    1deb5c8 route (SPEF)   -0.444      -2.26       -0.080
   T13    1deb5c8 sign-off (S8)  -0.898      -23.38      -0.047
   =====  ======  =============  ==========  ==========  ==========

Cell area fell from 484,784 um2 (T12) to 470,292 um2 (T13), utilization
by the specification's definition from 58.46% to 57.37% (cells and macros over
the core, computed from T13's stage figures).

The loaded path is gone. The worst setup path of S8 runs from
u_lane0.sum_q[34] through the sum of both lanes into part_data[69]
(-0.898 ns, 65 endpoints). Its carry chain takes 3.4 ns in small gates;
the last 3 ns are five gates that drive routed loads of 45 to 132 fF with
sizes chosen from the placement estimate (sg13g2_nand2_1 into 58.9 fF,
0.50 ns; sg13g2_nand2_2 into 132 fF, 0.61 ns). Sizing on the routed
database would reach them; the flow has no such stage yet.

Hold at fast misses by 0.047 ns on four tile inputs (cfg_entry[27] into
entry[27]). On the flow's database the capture clock passes a split buffer
at the end of an unbuffered wire (clock_split_41, 0.19 ns at fast), which
puts the entry registers 0.29 ns after the launch reference. The clock
check finds six clock pins over 150 ps of slew at typ (worst 213 ps at
u_issue.write_index[10], on a net of the tree builder that the split did not
touch, since its estimated slew was under the split's 0.17 ns) and two port
registers 0.502 ns from the mean against 0.5.

Sign-off run S8 (``--record``) passed DRC, LVS, equivalence, the gate-level
runs, electrical limits, power, IR drop, coverage and mutants; the tool's
lines for the open checks::

    OPEN  slack        39 of 42 items passed
      fail setup/func/slow_1p08V_125C: -0.89798 ns (at least 0),
           u_lane0.sum_q[34]$_DFFE_PN0P_/Q to part_data[69]$_DFFE_PN0P_/D;
           65 of 5243 endpoints miss, by 23.38 ns in all
      fail hold/func/fast_1p32V_m40C: -0.047469 ns (at least 0),
           cfg_entry[27] to entry[27]$_DFFE_PP_/D; 4 of 5243 endpoints miss
    OPEN  clocks       7 of 10 items passed
      fail port_skew/func/slow_1p08V_125C/core_clk: 0.50166 ns (at most 0.5),
           u_issue.write_pointer[3]$_DFFE_PN0P_/CLK at 2.165, mean 1.663
      fail slew/func/typ_1p20V_25C: 212.97 ps (at most 150),
           u_issue.write_index[10]$_DFFE_PP_/CLK; 6 of 2490 pins over

Against S5, the tile's setup and clock checks are worse, and the chip gains
1.5 ns of clock-to-output on every partial sum. Both are kept, since the
chip was built on T13's views (run C8).
