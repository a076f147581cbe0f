..
   ===========================================================================
   runs.rst : table of flow runs
   ===========================================================================

====
Runs
====

The table lists every flow run that decided something, failed ones too. WNS
and TNS are setup at the slow corner with 5% OCV and the specification's
uncertainty, hold is at the fast corner, and overflow is the global router's
total on the placed database. Figures before the clock tree use ideal clocks.
Area is the placed standard cells and macros (tiles at the top). A run's
record, where it has one, is the file of the same name.

.. table:: Table 1. Runs

   =====  ===========  ========  ========  =========  ========  =========  =====  ============  ====================================
   Run    Level        Commit    Stage     WNS (ns)   TNS (ns)  Hold (ns)  DRC    Area (um2)    Note
   =====  ===========  ========  ========  =========  ========  =========  =====  ============  ====================================
   T0     fce_tile     none      place     -0.039     -0.052    n/a        n/a    n/a           Adder map left out of synthesis
   T1     fce_tile     d51f706   place     +0.035     0.000     -0.653     n/a    707,104       Overflow 1,292 (Metal4 over banks)
   C1     fce_top      d51f706   place     -44.85     -156.9    n/a        n/a    n/a           Scratch tile views, 50.1% util
   T2     fce_tile     c251b34   place     -0.015     -0.015    -0.231     n/a    711,627       Pins grouped, port registers moved
   T2     fce_tile     c251b34   cts       -0.008     -0.008    +0.021     n/a    756,789       178 hold cells, SRAM clocks early
   T3     fce_tile     c251b34   grt       stopped    n/a       n/a        n/a    n/a           Overflow 14,982, not converging
   C2     fce_top      ea90a28   place     -1.111     -9.52     n/a        n/a    5,768,470     Tile views of T2, lanes fenced
   T4     fce_tile     4c749fe   place     -0.011     -0.011    n/a        n/a    711,627       Overflow 9,859 over the bank pair
   T5     fce_tile     none      place     stopped    n/a       n/a        n/a    n/a           Lane seeding and moves, see T4.rst
   T6     fce_tile     cb4cf25   place     -0.030     -0.142    n/a        n/a    712,553       New stack, overflow 0
   T6     fce_tile     12ef7d7   cts       +0.005     0.000     +0.031     n/a    753,919       No rebuffer chains after removal
   T6     fce_tile     3834502   grt       -0.604     -19.53    -0.254     n/a    759,385       Crossings buffered, overflow 0
   T7     fce_tile     3834502   route     -1.808     -94.60    -0.169     0      759,467       SPEF of the finish stage
   S1     fce_tile     3834502   signoff   -2.436     n/a       -0.140     0      759,467       DRC and LVS pass, 12 checks fail
   T8     fce_tile     none      repair    failed     n/a       n/a        n/a    n/a           Tool faults, see T7.rst
   T9     fce_tile     a3f0207   route     -1.155     -88.03    -0.094     0      759,571       Cells renamed apart from nets
   S2     fce_tile     a3f0207   signoff   -1.556     n/a       -0.085     0      759,571       Timing, electrical, clocks fail
   C3     fce_top      50e9a72   route     see S3     n/a       n/a        0      n/a           Scan, trees, antenna cells, GDS
   S3     fce_top      50e9a72   signoff   -1.708     n/a       -0.029     n/a    n/a           Stopped in DRC after 50 minutes
   T10    fce_tile     none      grt       -2.253     -61.32    -0.497     n/a    787,584       Scaled estimates, see T10.rst
   T11    fce_tile     d4cd424   grt       -0.050     -0.07     +0.101     n/a    782,146       Band blockage, late clocks
   T11    fce_tile     d4cd424   route     -0.762     -12.96    +0.028     0      782,244       SPEF of the finish stage
   S4     fce_tile     d4cd424   signoff   -1.241     n/a       n/a        0      782,244       Banks on a gated clock
   C4     fce_top      b261fdd   route     -0.213     -1.42     -0.030     0      n/a           Tile views of T9, bond pads
   T12    fce_tile     fb69325   route     -0.308     -1.84     +0.002     0      778,296       Ungated SRAM taps
   C5     fce_top      fb69325   route     -1.670     -50.55    +0.070     0      n/a           Tile views of T11
   S5     fce_tile     fb69325   signoff   -0.814     n/a       -0.001     0      778,296       25 pass, DRC and LVS too
   C6     fce_top      fb69325   final     -0.488     -4.20     +0.018     0      n/a           Tile views of T12, fill
   S6     fce_top      fb69325   signoff   -0.564     n/a       met        n/a    n/a           Stopped, T9 tile LEF in the database
   C7     fce_top      6271515   final     -0.572     -5.00     -0.031     0      n/a           Current tile LEF from synthesis
   S7     fce_top      6271515   signoff   -0.708     n/a       -0.031     n/a    n/a           LVS and macros pass
   T13    fce_tile     1deb5c8   route     -0.444     -2.26     -0.080     0      763,804       Unmasked sums, 0.3 pF outputs
   S8     fce_tile     1deb5c8   signoff   -0.898     n/a       -0.047     0      763,804       27 pass, tile fill, see T13.rst
   C8     fce_top      1deb5c8   grt       -0.820     -64.89    +0.190     n/a    n/a           Tile views of T13, stopped
   C9     fce_top      cefc4e3   final     +0.267     0.000     +0.080     0      n/a           Tiles kept early, see C9.rst
   S10    fce_top      cefc4e3   signoff   met        n/a       met        n/a    n/a           Stopped in DRC, mutants 25/30
   S11    fce_top      6c19fb7   signoff   met        n/a       met        n/a    n/a           DRC running at record, see C9.rst
   C10    fce_top      6c19fb7   final     +0.267     0.000     +0.080     0      n/a           Filled tiles, 17 density markers
   T14a   fce_tile     fb84cb2   eco       -0.270     -0.83     +0.059     0      764,262       Routed ECO, sign-off scaling
   S12    fce_tile     fb84cb2   signoff   -0.270     n/a       met        0      764,262       Slew miss on an xor2_1 net
   T14b   fce_tile     67ea208   eco       -0.179     -0.66     +0.059     0      n/a           Finish stopped (PSM-0069)
   T14c   fce_tile     e6bafba   eco       -0.184     -0.43     +0.059     0      764,499       Weak drivers buffered, see T14.rst
   S14    fce_tile     e6bafba   signoff   -0.184     n/a       met        0      764,499       Slack open, electrical passes
   S16    fce_tile     e6bafba   signoff   -0.184     n/a       met        0      764,499       SIGNOFF OPEN, slack only
   C11    fce_top      155d10f   eco       +0.112     0.000     +0.059     0      n/a           Views of T14a, chip ECO
   S13    fce_top      155d10f   signoff   +0.015     n/a       +0.055     4      n/a           C11 with T14a, 4 density markers
   C12    fce_top      e6bafba   final     +0.112     0.000     +0.059     0      n/a           C11 finished with T14c's GDS
   S15    fce_top      e6bafba   signoff   +0.012     n/a       +0.055     4      n/a           Levels read S14, see C11.rst
   S17    fce_top      7339650   signoff   +0.012     n/a       +0.055     4      n/a           SIGNOFF OPEN, see C11.rst
   T15    fce_tile     58f7e01   eco       +0.068     0.000     +0.059     0      764,841       Round 3 buffers slow stages
   S18    fce_tile     27b691b   signoff   +0.068     n/a       +0.059     0      764,841       Stale pending row only, see T15.rst
   S19    fce_tile     27b691b   signoff   +0.068     n/a       +0.059     0      764,841       SIGNOFF PASS
   C13    fce_top      27b691b   final     +0.112     0.000     +0.059     0      n/a           C12 finished with T15, Metal2 fill
   C14    fce_top      a743ef5   final     +0.112     0.000     +0.059     0      n/a           Decaps for Activ, see C14.rst
   S20    fce_top      a743ef5   signoff   +0.011     n/a       +0.055     0      n/a           Stale drc row only, see C14.rst
   T14d   fce_tile     19b1037   eco       -0.184     -0.43     +0.059     0      764,499       Clean make signoff, equals T14c
   S21    fce_tile     19b1037   signoff   -0.184     n/a       met        0      764,499       Clean make signoff, OPEN on slack
   C15    fce_top      19b1037   eco       -0.086     -1.48     -0.004     0      n/a           Clean make signoff, T14c's views
   S22    fce_top      19b1037   signoff   -0.307     n/a       -0.003     n/a    n/a           Killed (out of memory), see C16.rst
   S23    fce_top      af0e1ba   signoff   stopped    n/a       n/a        n/a    n/a           C14 again, killed, then stopped
   C16    fce_top      21295b7   final     +0.134     0.000     +0.068     0      n/a           From synthesis on T15's views
   S24    fce_top      21295b7   signoff   +0.014     n/a       +0.068     0      n/a           Divider clock slew 160 ps, C16.rst
   C17    fce_top      none      eco       -0.156     -0.54     +0.025     0      n/a           Divider barred from pad net, dropped
   C18    fce_top      c21c830   final     +0.139     0.000     +0.068     0      n/a           C16 with pad clock buffer in ECO
   S25    fce_top      c21c830   signoff   +0.020     n/a       +0.068     0      n/a           SIGNOFF OPEN, routing only
   C19    fce_top      none      cts       -1.781     -191.8    +0.108     n/a    n/a           Late subtrees moved bare, C19.rst
   C20    fce_top      none      grt       -1.285     -71.29    +0.120     n/a    n/a           Own buffer a move, u_rx1 left late
   C21    fce_top      none      cts       -1.424     -148.8    +0.194     n/a    n/a           Judged again below gates, stopped
   C22    fce_top      513697b   final     +0.200     0.000     +0.059     0      n/a           Late subtrees to earlier taps
   S26    fce_top      513697b   signoff   +0.097     n/a       +0.051     0      n/a           SIGNOFF OPEN, routing only
   C23    fce_top      none      eco       n/a        n/a       n/a        n/a    n/a           Tile pins buffered in turn, stopped
   C24    fce_top      8216b56   final     +0.170     0.000     +0.059     0      n/a           Tile clock pins balanced in ECO
   S27    fce_top      8216b56   signoff   +0.077     n/a       +0.051     0      n/a           SIGNOFF OPEN, routing only
   T16    fce_tile     7b56878   eco       +0.068     0.000     +0.059     0      764,841       Clean make signoff, equals T15
   C25    fce_top      8216b56   final     +0.170     0.000     +0.059     0      n/a           Clean make signoff, equals C24
   S28    fce_tile     8216b56   signoff   +0.068     n/a       +0.059     0      764,841       Clean make signoff, SIGNOFF PASS
   S29    fce_top      8216b56   signoff   +0.077     n/a       +0.051     0      n/a           Clean make signoff, routing only open
   S30    fce_top      9693f24   signoff   +0.077     n/a       +0.051     0      n/a           C24, routing passes on TopMetal2
   T17    fce_tile     none      grt       +0.154     0.000     +0.095     n/a    767,251       New outline, late subtrees by mean
   T17    fce_tile     none      grt       +0.072     0.000     +0.101     n/a    767,050       Spread limit on moved subtrees
   T18    fce_tile     9bc66b7   grt       -0.060     -0.111    +0.101     n/a    769,387       Scan chains start at their pins
   T18    fce_tile     9bc66b7   final     -0.145     -0.177    +0.057     0      770,071       Lane-to-partial adds miss, 53.40%
   T19    fce_tile     9bc66b7   eco       stopped    n/a       n/a        n/a    n/a           Fourth ECO round on T18
   C26    fce_top      9c6443f   final     +0.157     0.000     +0.108     0      n/a           New outline on T18, skew 2.094
   S32    fce_top      9c6443f   signoff   -0.013     n/a       n/a        n/a    n/a           C26 on T18, killed in DRC and LVS
   S33    fce_tile     8eef045   signoff   -0.145     -0.177    +0.057     0      770,071       T18, only setup open
   T20    fce_tile     9c6443f   route     -1.701     -16.968   +0.054     0      767,183       Metal4 clock wires in the tree
   T20    fce_tile     9c6443f   eco       -0.138     -1.084    +0.054     34     767,462       Round 2, clock net over bank 0
   T20    fce_tile     9c6443f   eco       -0.058     -0.139    +0.054     55     767,744       Round 4, stopped before final
   C27    fce_top      f28b123   cts       stopped    n/a       n/a        n/a    n/a           T18 views, DPL-0036 in a channel
   C27    fce_top      c6e6fde   final     +0.228     0.000     +0.140     0      n/a           T18 views, wider reach in the tree
   S34    fce_top      c6e6fde   signoff   met        n/a       n/a        n/a    n/a           C27, stopped before DRC and LVS
   T21    fce_tile     90da819   final     +0.184     0.000     +0.071     0      769,582       Clean make signoff, adds apart
   C28    fce_top      90da819   final     -0.602     -1.258    +0.038     0      n/a           Clean make signoff, rebuffer run
   S35    fce_tile     90da819   signoff   +0.184     n/a       +0.071     0      769,582       T21 without record, stale rows
   S36    fce_tile     90da819   signoff   +0.184     n/a       +0.071     0      769,582       Clean make signoff, stale rows only
   S37    fce_top      90da819   signoff   -0.819     n/a       +0.051     1      n/a           Clean make signoff, setup, M3Fil.h
   C29    fce_top      90da819   place     stopped    n/a       n/a        n/a    n/a           T18 views, stopped for C30
   C30    fce_top      0e7f1ba   route     -1.624     -21.956   -0.053     0      n/a           No repair after global routing
   C31    fce_top      1ab11ae   eco       -0.433     -4.261    +0.039     0      n/a           Global-route repair without buffers
   C31    fce_top      e9f826a   final     -0.120     -0.120    +0.039     0      n/a           ECO again, slow stages buffered
   S38    fce_tile     e9f826a   signoff   +0.184     n/a       +0.071     0      769,582       T21 release run, SIGNOFF PASS
   S39    fce_top      e9f826a   signoff   -0.218     n/a       n/a        n/a    n/a           C31, setup, slew, density, no tile run
   C32    fce_top      6bc529b   final     +0.196     0.000     +0.040     0      n/a           Two ECO rounds, top registers lifted
   S40    fce_tile     f801c56   signoff   +0.184     n/a       +0.071     0      769,582       T21 with Metal3 chopped, PASS
   C33    fce_top      880e67d   final     +0.247     0.000     +0.040     0      n/a           ECO lift to 0.60 ns, flat targets met
   S41    fce_top      6bc529b   signoff   +0.052     n/a       +0.052     0      n/a           C32, tx_ref port skew, stale rows
   C34    fce_top      1426d19   final     +0.248     0.000     +0.039     0      n/a           Forwarded clock stage shortened
   T22    fce_tile     1426d19   final     +0.184     0.000     +0.071     0      769,582       Clean make signoff, repeats T21
   C35    fce_top      1426d19   final     +0.248     0.000     +0.039     0      n/a           Clean make signoff, repeats C34
   S42    fce_tile     1426d19   signoff   +0.184     n/a       +0.071     0      769,582       Clean make signoff, SIGNOFF PASS
   S44    fce_tile     1426d19   signoff   +0.184     n/a       +0.071     0      769,582       T22 release run, SIGNOFF PASS
   S43    fce_top      1426d19   signoff   +0.149     n/a       +0.055     0      n/a           Clean make signoff, SIGNOFF PASS
   S45    fce_top      1426d19   signoff   +0.149     n/a       +0.055     0      n/a           C35 release run, SIGNOFF PASS
   T23    fce_tile     bc5b7e1   final     +0.184     0.000     +0.071     0      769,582       Rebuild of 1.0, repeats T22
   C36    fce_top      bc5b7e1   final     +0.248     0.000     +0.039     0      n/a           Rebuild of 1.0, repeats C35
   S46    fce_tile     bc5b7e1   signoff   +0.184     n/a       +0.071     0      769,582       T23, lock judged, SIGNOFF PASS
   C37    fce_top      none      eco       -0.786     n/a       +0.055     0      n/a           Clip ECO, cells at pin means
   S47    fce_top      none      logic     n/a        n/a       n/a        n/a    n/a           C37: equivalence fails, false tap
   C38    fce_top      none      eco       stopped    n/a       n/a        n/a    n/a           Stopped, old cone matching
   C39    fce_top      none      eco       -0.158     n/a       +0.056     0      n/a           Boundary match, placed from inputs
   S48    fce_top      none      logic     n/a        n/a       n/a        n/a    n/a           C39: equiv, structure, frozen pass
   C40    fce_top      none      eco       stopped    n/a       n/a        n/a    n/a           Buffers to 200 um: -1.230 ns, worse
   C41    fce_top      none      eco       +0.083     0.000     +0.056     0      n/a           C39 and a second timing round
   C42    fce_top      none      eco       stopped    n/a       n/a        n/a    n/a           Flops beside the combiner, no gain
   S49    fce_top      b4bfc27   signoff   +0.083     n/a       +0.056     0      n/a           C41, lock judged, SIGNOFF PASS
   S50    fce_tile     bed85a7   release   +0.184     n/a       +0.071     0      769,582       T23 release run, SIGNOFF PASS
   S51    fce_top      bed85a7   release   +0.083     n/a       +0.056     0      n/a           C41 release run, SIGNOFF PASS
   T24    fce_tile     5944ab8   final     +0.184     0.000     +0.071     0      769,582       Clean make signoff, repeats T23
   C43    fce_top      5944ab8   final     +0.248     0.000     +0.039     0      n/a           Clean make signoff, repeats C36
   C44    fce_top      5944ab8   eco       +0.083     0.000     +0.056     0      n/a           Clean make signoff, repeats C41
   S52    fce_tile     5944ab8   signoff   +0.184     n/a       +0.071     0      769,582       T24, lock judged, SIGNOFF PASS
   S53    fce_top      5944ab8   signoff   +0.083     n/a       +0.056     0      n/a           C44, lock judged, SIGNOFF PASS
   S54    fce_tile     5944ab8   release   +0.184     n/a       +0.071     0      769,582       T24 release run, SIGNOFF PASS
   S55    fce_top      5944ab8   release   +0.083     n/a       +0.056     0      n/a           C44 release run, SIGNOFF PASS
   T25    fce_tile     3e528a3   place     stopped    n/a       n/a        n/a    n/a           Spare supply pins open, see T25.rst
   T25    fce_tile     bdf81d8   cts       stopped    n/a       n/a        n/a    n/a           Gated registers 1.938-2.904 ns
   T25    fce_tile     3aea4f6   route     stopped    n/a       n/a        n/a    n/a           Clock slew 0.273 ns, spread 0.513 ns
   T25    fce_tile     d3509f0   cts       +0.153     0.000     +0.100     n/a    761,241       Taps on a buf_4 leaf, see T25.rst
   T25    fce_tile     d3509f0   final     +0.223     0.000     +0.059     0      766,132       2.0 RTL, spread 0.489 ns routed
   S56    fce_tile     b7127b2   power     n/a        n/a       n/a        n/a    n/a           T25, power only: 10.359 mW
   T26    fce_tile     b7127b2   final     +0.143     0.000     +0.061     0      765,766       Taps off buf_4, spread 0.467 ns
   C45    fce_top      b7127b2   final     +0.253     0.000     +0.151     0      n/a           Trial on T25, ECO 1 clock cell
   S57    fce_tile     b7127b2   signoff   +0.143     n/a       +0.061     0      765,766       T26, 29 passed, record failed (power)
   S58    fce_tile     b7127b2   record    n/a        n/a       n/a        n/a    n/a           T26, power 10.295 mW recorded
   T27    fce_tile     60e9cb4   final     +0.143     0.000     +0.061     0      765,766       Rebuild from an empty folder, repeats T26
   S59    fce_tile     c969d68   signoff   +0.143     n/a       +0.061     0      765,766       T27, lock judged, SIGNOFF PASS
   C46    fce_top      c969d68   final     +0.176     0.000     +0.064     0      n/a           On T27, tick spacing and FIFO flush
   S60    fce_top      001dd57   signoff   stopped    n/a       n/a        n/a    n/a           C46, 3 crossing entries stale, stopped
   S61    fce_tile     a39b5d8   signoff   +0.143     n/a       +0.061     0      765,766       T27, tile bench, 30/30, SIGNOFF PASS
   S62    fce_top      20644ef   signoff   +0.176     n/a       +0.064     0      n/a           C46, 29 passed, mutants open 25/30
   S63    fce_top      e46ba07   signoff   +0.176     n/a       +0.064     0      n/a           C46 with rx_fast, SIGNOFF PASS
   T28    fce_tile     d850597   final     +0.143     0.000     +0.061     0      765,766       Rebuild from an empty folder, repeats T27
   S64    fce_tile     2fad92e   signoff   +0.143     n/a       +0.061     0      765,766       T28, SIGNOFF PASS, repeats S59
   C47a   fce_top      2fad92e   final     -0.200     -0.200    +0.112     0      n/a           Tile obstructed whole, ECO round 2 routed
   C47    fce_top      5b16be5   final     +0.162     0.000     +0.112     0      n/a           From global route, third ECO round
   S65    fce_top      5b16be5   signoff   failed     n/a       n/a        n/a    n/a           Started before the GDS was written
   =====  ===========  ========  ========  =========  ========  =========  =====  ============  ====================================

Hold before the clock tree is measured with ideal clocks and is not repaired
yet, so its figure only shows the scale of the repair to come. DRC is counted
after detailed routing by the router (DRT) or, for sign-off runs, by the
kit's KLayout deck. T0 ran on flow scripts
before their first commit, and its area was not recorded. C1 used the
committed chip RTL with the scan input pads kept, and scratch views of the
tile's outline and pins in place of its abstract.
