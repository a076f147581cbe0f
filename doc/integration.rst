..
   ===========================================================================
   integration.rst : hand-off views, placement and supplies
   ===========================================================================

==============================
Petzite-FCE Integration Notes
==============================

1 Design
========

Petzite-FCE is a padded chip (``fce_top``) in IHP SG13G2 that contains four
instances of one hardened convolver tile (``fce_tile``). The chip is delivered
to the package and board team as a complete die. The tile is delivered to chip
integration as a hard block with its own views, which the top flow uses.

2 Status
========

Sign-off has not been run at any level. None of the views below has been
produced yet, and no timing, IR or layout figure has been measured. The die is
not pad-limited (Petzite-FCE Design Specification, section 8.3), and that
target stands as not met.

3 Hand-off Views
================

Table 1 gives the views, the level that each comes from, and its corners or
modes. The project's Makefile is to build them from a clean checkout.

.. table:: Table 1. Hand-off views

   ========  ===========  ===============================  ==========================
   View      Level        Taken from                       Corners or modes
   ========  ===========  ===============================  ==========================
   GDS       Chip         Routed top, tile layouts merged  None
   GDS       Tile         Routed tile                      None
   LEF       Tile         Routed tile, abstract            None
   Liberty   Tile         Routed tile, extracted timing    Slow and fast, func
   Netlist   Chip, tile   Routed databases, Verilog        None
   SPEF      Chip, tile   Extraction of the routed layout  Slow and fast
   SDC       Chip, tile   Constraints of the project       func and shift
   ========  ===========  ===============================  ==========================

The tile Liberty and LEF are the views that the top flow reads in place of the
tile netlist. The chip netlist instantiates the tile by name, so the tile
netlist and SPEF are needed for flat timing of the chip.

4 Pin Timing
============

The pin list, the windows at the pins, the lane formats and the reset lengths
are given in the Petzite-FCE Interface Specification, sections 2, 4, 5 and 9.
The budgets derived from them are in the Petzite-FCE Design Specification,
section 9. The lane timing figures at the slow and fast corners (receive
capture margin and transmit pad-time spread) will be delivered from the
routed chip. They have not been produced yet.

The board must observe these points:

* The two receive lanes carry one sample clock, with a skew of at most 80 ns
  between a sample's words at the pins.
* The transmit FIFO absorbs phase but not frequency. An unbroken output stream
  needs tx_ref derived from the same reference as the receive lanes.
  Otherwise the FIFO runs empty or full about every 3 ms at a 200 ppm offset,
  and the stream restarts with TX_EMPTY or TX_FULL set.
* Transmit pins are specified into 8 pF.
* scan_en and test_mode must be low in functional operation.

5 Tile Placement
================

The tile has its ports on one long edge and is placed four times around a
central band, with every port edge facing the band. Table 2 gives the
instances.

.. table:: Table 2. Tile instances

   ==========  ===========  ===========
   Instance    Position     Orientation
   ==========  ===========  ===========
   u_tile0     South-west   R0
   u_tile1     North-west   MX
   u_tile2     South-east   MY
   u_tile3     North-east   R180
   ==========  ===========  ===========

The plain channel between the north and south tiles of a column is at most
50 um. The tile routes signals on Metal1 to Metal5 and has its supply grid
and supply pins on TopMetal1. The top routes no signal over a tile.

6 Supplies
==========

Table 3 lists the supplies. Every edge carries two VDD, two VSS, one IOVDD
and one IOVSS pad.

.. table:: Table 3. Supplies

   ======  =========  =====================  ===========================================
   Net     Nominal    Sign-off corners       Use
   ======  =========  =====================  ===========================================
   VDD     1.2 V      1.08 V slow, 1.32 V    Core logic, SRAMs and tiles
                      fast
   VSS     0 V                               Core ground
   IOVDD   3.3 V      3.0 V slow, 3.6 V      I/O ring
                      fast
   IOVSS   0 V                               I/O ground
   ======  =========  =====================  ===========================================

The top carries VDD and VSS on TopMetal2 and TopMetal1, and over the tiles on
TopMetal2 alone, joined to the tiles' TopMetal1 pins. The static IR drop is
limited to 1.5% in the tile and 1.5% at the top, 3% in all.
