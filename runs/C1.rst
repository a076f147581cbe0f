..
   ===========================================================================
   C1.rst : first placed chip with scratch tile views
   ===========================================================================

==================================
Run C1: chip placed, scratch tiles
==================================

The chip RTL was synthesized with the four tiles as black boxes and placed
with the pad ring, the 2x2 tile array and the TopMetal1 and TopMetal2 grid
(``make top-place``, four threads). The tiles were scratch views of a 960 by
1428 um outline with pins on the east edge, because the tile's abstract did
not exist yet, so every figure here is an estimate.

.. table:: Table 1. Figures of run C1

   ===============================  =======================================
   Figure                           Value
   ===============================  =======================================
   Top cells after synthesis        12,391 (11,741 without buffers and ties)
   Top cells placed                 14,569, 259,757 um2
   Core, die                        3,386.88 um, 4,113 um square
   Utilization                      50.1%
   Plain channels                   46.20 um, west and east columns
   Pads used                        81 of 172 slots
   Setup WNS, TNS (slow)            -44.85 ns, -156.9 ns
   ===============================  =======================================

The die is 353 um wider than planned because the IHP pad ring needs 320 um
from the die edge to the core (seal ring, bond pad and pad cell) where the
plan allowed 220. The pad count confirms the review finding that the die is
not pad-limited.

The worst path is the recovery check from spi_cs_n to the reset of the
falling-edge MISO register, timed against the falling edge only 50 ns after the
launching SCLK rise, although spi_cs_n can only fall while SCLK is idle. The
combiner's adders missed by 1.32 ns. The transmit outputs missed by 7.4 ns and
the receive captures by 0.6 ns because the placer put all top logic, lanes
included, into the north half of the central band, far from the lane pads.
The next run fences the lanes beside their pads and corrects the spi_cs_n
recovery constraint. Synthesis had removed the pads of the unread scan inputs
scan_in[11:8], which are now kept in the RTL.

Timing-driven and routability-driven global placement were both turned off
in this run (the first stopped with RSZ-2008, the second inflated cells
against the tile blockages), and this is written in the flow settings.
