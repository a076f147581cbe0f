..
   ===========================================================================
   T1.rst : first placed tile with the full RTL
   ===========================================================================

=====================
Run T1: tile placed
=====================

The tile was taken from the committed RTL (LANES = 2) and the func SDC
through synthesis, floorplan, scan swap and stitching, and timing-driven
placement with repair, on six threads (``make tile-place``).

Synthesis gave 30,845 cells, 24,830 of them logic cells without buffers and
ties, against the specification's estimate of 17,000 (1.46 times). The quick
synthesis of the RTL alone had given 20,442 cells with LANES = 2 and 10,689
with LANES = 1, so LANES = 2 stays nearest the estimate. Thirty clock gates
were inferred, and all 2,490 flops were swapped for scan flops and stitched
into two chains of 1,245.

The first placement (T0) missed setup by 39 ps. The worst path was the C9 lane
sum into part_data, and the synthesis script had left out the Kogge-Stone
adder map. With it restored, setup met with 2,049 more cells. An earlier
attempt that ordered the macros by name put the lane 1 coefficient RAM at the
south end, against the stack of the specification, and was discarded.

.. table:: Table 1. Figures before and after

   ==========================  ==========  ==========
   Figure                      T0          T1
   ==========================  ==========  ==========
   Setup WNS, slow (ns)        -0.039      +0.035
   Setup TNS, slow (ns)        -0.052      0.000
   Utilization                 n/a         53.1%
   DOUT pin to register (um)   348 worst   45.2 worst
   ==========================  ==========  ==========

The report shows the global route on the placed tile with overflow on Metal4
above the two banks::

    Metal2           94029         47708           50.74%             0 /  1 / 38
    Metal4          234643         50364           21.46%             0 /  1 / 1254
    Total           778620        183594           23.58%             0 /  2 / 1292

The banks block the vertical layers, so lane logic north and south of them
can only meet in the east channel. This has to be cleared before detailed
routing. Tile inputs were found up to 981 um from their first register,
against 50 um in the specification. Hold was not repaired, because the clock
tree is not built. signoff --early passed on this database (sdc 22 of 22,
constrained 19 of 19, exceptions 3 of 3).
