..
   ===========================================================================
   C2.rst : chip placed on the tile's views
   ===========================================================================

==================================
Run C2: chip placed, lanes fenced
==================================

The chip was synthesized and placed again (``make top-place``, four threads)
with the tile's views from its clock tree database (run T2), the lane fences,
the held port nets and the corrected spi_cs_n recovery check.

.. image:: top_placed.png
   :width: 300
   :alt: placed chip

.. table:: Table 1. Figures before and after

   ===============================  ===============  ===============
   Figure                           C1               C2
   ===============================  ===============  ===============
   Setup WNS, slow (ns)             -44.85           -1.111
   Setup TNS, slow (ns)             -156.9           -9.52
   Receive capture slack (ns)       -0.60            +0.75
   Transmit data slack (ns)         -7.4             -0.81
   Top cells placed                 14,569           12,945
   Utilization                      50.1%            50.3%
   Plain channels (um)              46.20            45.36
   ===============================  ===============  ===============

Global placement stopped with GPL-0304 on any placement region, because each
region was charged with the whole fixed area of the die. The fenced cells
(both receive lanes, each transmit lane, the SPI port) are therefore placed on
a grid inside their fence, held through global placement, and legalized in
exclusive regions. Fence edges are snapped to whole sites and rows
(DPL-0033 otherwise).

The transmit outputs of C1 had failed because repair put a buf_16 between
each output pad and its bond pad to drive the 8 pF board load. Port nets are
now held from repair. The transmit outputs still miss by 0.81 to 1.12 ns, as
expected before the clock tree, because the forwarded clocks have no
insertion yet although they pass the same pads as the data.

The worst core_clk path is the second combiner stage (pair_low to word,
-0.74 ns): a 27-bit add with its saturation compare, then a nand2_1 driving
0.20 pF, because the word registers follow the transmit FIFO into the east
strip up to 1.3 mm away. The first stage, from two tiles about 1.5 mm apart,
reads -0.20 ns. A C1 path through 40 rebuffer cells left by repair is gone,
because chains of four or more are now stripped.

signoff --early on this database passed every item it judges (sdc 26,
constrained 19, exceptions 2). Synthesis merged tx1_frame into tx0_frame, so
one register drives both frame pads and cannot sit with each lane's other
launch registers. Hold was not examined. The die stays at 4,113 um, because
the pad ring needs 366 um a side where the plan allowed 220.
