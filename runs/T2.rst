..
   ===========================================================================
   T2.rst : tile with grouped pins, clock tree, stopped global route
   ===========================================================================

===========================================
Runs T2 and T3: tile clock tree and routing
===========================================

Run T2 placed the tile again with the pins grouped by interface (smp, cfg,
core_clk, part, mon and scan from south to north) and each input register
moved beside its pin, then built the clock tree (``make tile-cts``, six
threads). Run T3 started global routing from the clock tree database and was
stopped.

.. table:: Table 1. Figures per stage

   =========  ==========  ==========  ==========  ==========  ============
   Stage      Setup WNS   Setup TNS   Hold fast   Hold slow   Cells
   =========  ==========  ==========  ==========  ==========  ============
   T1 place   +0.035      0.000       n/a         n/a         30,845
   T2 place   -0.015      -0.015      -0.231      -0.565      30,746
   T2 cts     -0.008      -0.008      +0.021      +0.204      31,994
   =========  ==========  ==========  ==========  ==========  ============

Slack is in ns, and figures before routing use estimated parasitics. The tree
has 787 buffers with no fanout above 8. Each SRAM is clocked from its own
buffer on an early tap, which leads its DOUT registers by 0.43 to 0.56 ns at
slow against the planned 0.5 ns. Hold repair at the fast corner added 178
cells against a budget of 500, and the SRAM inputs are among the worst hold
paths at slow with +0.204 ns. One setup endpoint misses by 8 ps
(part_data[52]).

A trial of setup repair had strung 17 rebuffer cells on one side path
(-0.307 ns). The hook now removes chained rebuffer cells and repairs once more.

The port registers still stand up to 89 um from their input pins (mean 47 um
over 126 registers) against 50 um. The hook places them beside their pins, but
the 130 input and 238 output buffers that repair adds afterwards take the edge
sites and legalization pushes the registers west. This is listed as a miss of
the floorplan check.

Global routing in T3 did not converge and was stopped at FastRoute's third
extra round::

    4193 gcells over capacity, total overflow 14982
    (3145 over the banks, 852 in the channel beside them)

The bank pair closes both vertical layers (Metal2 and Metal4) across about
720 of the tile's 962 um width, so every net between the lane 0 and lane 1
halves must pass the 220 um east channel. Buffering the crossing nets in the
channel did not help, because the channel itself saturates. The cause is the
floorplan: the next attempt needs a wider channel beside the banks, or fewer
nets crossing between the halves. No routed database, GDS or final abstract
exists yet. The tile views in use by the top come from the T2 clock tree
database.
