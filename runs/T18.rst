..
   ===========================================================================
   T18.rst : tile runs T17 to T20 on the outline sized from routed growth
   ===========================================================================

================================================
Runs T17 to T20: the tile on its routed outline
================================================

What called for it
==================

The signed-off tile T15 ended at 57.48% utilization against 53%, and the
chip-wide core_clk skew of C25 passed by 16 ps, 0.73 ns of it the tile's own
register spread. The core had been sized from synthesis with 11% of growth,
which placement alone used up. Table 1 gives where T15's cells grew, counted
by instance name in each stage database of T15.

.. table:: Table 1. Growth of T15's cells from the floorplan to routing, um2

   ==============================  ==========  ==========
   Class                           Area        Cells
   ==============================  ==========  ==========
   Logic after the scan swap       387,948     27,092
   Placement repair buffers        31,260      3,016
   Clock tree buffers              39,285      1,010
   Wall crossings of signal nets   4,971       241
   Hold buffers                    4,703       288
   Port buffers                    945         130
   ECO buffers and clones          525         30
   Sizing and taps                 1,692
   Routed cells                    471,329     32,003
   ==============================  ==========  ==========

Nothing in the table is waste that a change of the flow removes without a
cost elsewhere. The hold buffers on SRAM inputs (89 cells, about 1,450 um2)
would move the utilization by 0.1 point, and smaller leaf buffers in the tree
would cost skew, which the chip-wide target needs. The outline was therefore
sized from the measured growth (commit 9bc66b7): the tile core allows the
27.4% that T15 grew from its scan netlist, which gives 980.64 x 1,470.42 um
and a die of 1,000.80 x 1,493.10 um (1,494,294 um2 against the goal of
1,500,000 um2). The same commit holds the port registers at the edge, starts
each scan chain beside its pin, centres the grid's stripe pairs and moves late
clock subtrees of the tile to earlier taps.

Runs
====

T17 went from the new floorplan to global routing twice, with the scan chains
still starting where the stitch left them. Its first tree moved late
subtrees by their mean and put five registers at 1.480 ns against a median of
1.935 ns (estimated); subtrees whose registers spread over twice the margin
were then left to their children, which gave 1.773 to 2.588 ns at the tree
against 1.756 to 3.001 ns for T15 on the same estimate. The floorplan check
of the placed tile (run T18)::

    PASS  utilization    0.531 expected after routing (0.495 placed, +12.3% cells)
    PASS  port registers 128 input registers, worst 41.0 um, mean 29.6 um (limit 50)
    PASS  scan chains    0 flops off the chains, 0 repeated

T18 ran from the floorplan to the final database at commit 9bc66b7 with three
ECO rounds. It meets utilization (53.40%, own check) and routes with no
router violation, but misses setup on the lane-to-partial adds, and its
register clocks spread more than T15's once routed::

    ECO: ... 5_6_eco -0.145 ns setup, TNS -0.177 ns, hold +0.057 ns
    g_lane1.u_lane1.sum_q[100] to part_data[163]: -0.384 ns after round 2,
    a ripple of about 30 gates with an o21ai_1 into 41.6 fF at 0.594 ns

The spread came from the clock wire estimate. The tile estimated clock wires
at the platform's 3.7 ohm/um, about six times Metal4's, so the tree's moves
took the bank band's registers, behind the wall crossings, to taps that the
routed wires made 0.5 ns early. T19 was a fourth ECO round on T18 and was
stopped when this was found. T20 (commit 9c6443f) built the tree and every
estimate after it with Metal4 clock wires, as the chip does, and runs four
ECO rounds. Its routed spread is the smallest so far, and its setup came
nearer than T18's (-0.042 ns after round 3, -0.058 ns after round 4), but
its second ECO round rerouted a clock repeater's net over bank 0 on Metal5,
where it shorts the SRAM straps, and no later round cleared it (34 shorts
after round 3, 55 after round 4, the last on clock_repeat_18_1). The flow
stopped after round 4 on a stage report that had no entry for the round
(fixed in commit 8eef045); T20 has no final database.

Results
=======

Table 2 gives the register clock arrivals at slow with the nominal
extraction, read on each routed database with the same script.

.. table:: Table 2. Tile register clock arrivals at slow, ns (2,490 registers)

   =====  =====================  =====  ======  =====  ======  ======
   Run    Database               Min    Median  Max    Spread  5-95%
   =====  =====================  =====  ======  =====  ======  ======
   T15    final                  1.499  1.666   2.227  0.728   0.380
   T18    final                  1.293  1.810   2.266  0.973   0.270
   T20    after ECO round 2      1.485  1.746   2.141  0.656   0.242
   =====  =====================  =====  ======  =====  ======  ======

Table 3 gives the stage figures (setup at slow, hold at fast, with the
sign-off scaling of the extraction after routing).

.. table:: Table 3. Stage figures, ns and um2

   =====  ============  =======  =======  ======  ====  ===========
   Run    Stage         WNS      TNS      Hold    DRC   Cells
   =====  ============  =======  =======  ======  ====  ===========
   T15    final         +0.068   0.000    +0.059  0     471,329
   T18    grt           -0.060   -0.111   +0.101  n/a   475,875
   T18    route         -0.654   -11.656  +0.057  0     475,946
   T18    ECO round 3   -0.145   -0.177   +0.057  0     476,559
   T20    route         -1.701   -16.968  +0.054  0     473,671
   T20    ECO round 2   -0.138   -1.084   +0.054  34    473,950
   T20    ECO round 3   -0.042   -0.125   +0.052  34    n/a
   T20    ECO round 4   -0.058   -0.139   +0.054  55    474,232
   =====  ============  =======  =======  ======  ====  ===========

Open
====

The outline meets its utilization and die-area goal, and the port registers
their reach, but no tile on it closes setup. The partial adds run as a ripple
of about 30 gates from a lane's sum registers to the partial registers at the
east edge, and on the larger tile their last gates drive long wires. The
worst path of T18, read with the nominal extraction and located by
instance, shows where the time goes (delay, arrival, x and y in um)::

    _45514_/Y (sg13g2_o21ai_1)     0.162  2.890   773.3  347.8
    _45742_/Y (sg13g2_o21ai_1)     0.292  5.142   895.2  374.2
    eco_stage_011616/X (buf_4)     0.307  5.448   849.6  374.2
    _45745_/Y (sg13g2_nand2_2)     0.154  5.602   911.5  306.2
    _45757_/Y (sg13g2_nand2_2)     0.236  7.127   897.1  506.5
    _45770_/Y (sg13g2_nand2_2)     0.187  8.189   896.6  544.3

The carry ripple lies in a compact row at y = 317 to 380 um, but its last ten
gates and the ECO's buffers between them jump between y = 306 and 544 um, 30
to 70 um from one another, in the strip beside the east edge that the held
port registers and their input buffers fill from y = 244 to 544 um. The next
step is the one the T15 report lines already pointed to: place the partial
adders beside their registers at the east edge, clear of the port register
strip, or register the sum after the lane-to-partial add, which is outside
the per-link loop.

The ECO's reroute of a clock net across the RAM wall needs the wall crossing
buffers that the tree step gives such nets.

Sign-off run S33 on T18 (without the record) agrees with the flow on setup
and passes every other check of the tile, the kit's extra rule decks, LVS,
IR (0.138% VDD, 0.115% VSS over 17 supply pins of each net) and the die-area
goal among them::

    OPEN  slack  41 of 42 items passed
      fail setup/func/slow_1p08V_125C: -0.14452 ns (at least 0),
           g_lane1.u_lane1.sum_q[101]$_DFFE_PN0P_/Q to part_data[163]$_DFFE_PN0P_/D;
           2 of 5242 endpoints miss, by 0.1765 ns in all
    FAIL  routing  fail pending/*: nothing fails under the pending row fce_tile:routing
    FAIL  record   core_area_um2, die_area_um2, setup_slack_ns and wire_length_um moved

The routing row describes T20's shorts, which T18 does not have, and the
record fails because the outline changed and the run was not recorded. S33
ended SIGNOFF FAIL on those, with setup open. Sign-off was not run on T20,
and the tile's sign-off runs S19 and S28 on the old outline stay the last
that passed.
