..
   ===========================================================================
   specification.rst : Petzite-FCE design, floorplan and clocking
   ===========================================================================

================================
Petzite-FCE Design Specification
================================

1 Design Overview
=================

Petzite-FCE is a four-channel MIMO fading channel emulator in IHP SG13G2. Four
complex input channels arrive at 5 MS/s over two source-synchronous receive
lanes. Every input channel is convolved with four time-varying channel
responses, one for each output, and the sixteen link contributions are summed
into four outputs that leave over two transmit lanes. The core clock runs at
140 MHz, so every sample period of 200 ns holds exactly 28 core cycles.

The design has two levels. The convolver tile ``fce_tile`` is hardened once
and placed four times as ``u_tile0`` to ``u_tile3``, and input channel t is
processed in tile t. The chip ``fce_top`` contains the pad ring, the receive
and transmit lane logic, the sample aligner, the SPI port with the register
file, the page loader, the combiner and the core clock root. Sixteen SRAM
macros are used, four in each tile.

Pins, registers, the tap entry, the arithmetic and the tile ports are given in
the Petzite-FCE Interface Specification and are not repeated here.

2 Data Path and Formats
=======================

Table 1 gives the width of every quantity in the data path. The widths set
the multiplier sizes and the port widths, and section 10.2 derives them. The
binary points are those of the Petzite-FCE Interface Specification, section
3.3.

.. table:: Table 1. Data path widths

   ======================  =====  ===============================================
   Quantity                Bits   Format
   ======================  =====  ===============================================
   Sample, in and out      12     Signed integer, I and Q, packed {I, Q}
   Tap entry               64     Fields as in the interface specification
   Base gain               16     Signed, 14 fraction bits
   Slope                   10     Signed, units of 2^-24
   k                       16     Unsigned, saturating
   Slope x k               26     Signed, shifted right by 10 into gain units
   Gain                    16     Signed, 14 fraction bits, saturated
   Product                 29     Signed, 14 fraction bits
   Lane accumulator        33     Signed, 14 fraction bits, per link, I and Q
   Lane sum                34     Sum of the two lane accumulators
   Tile partial            24     Signed, 4 fraction bits, rounded and saturated
   Chip sum                26     Sum of four partials
   Output                  12     Signed integer, rounded and saturated
   ======================  =====  ===============================================

3 Convolver Tile
================

3.1 Delay line
--------------

The delay line holds 512 samples in two interleaved banks of
``RM_IHPSG13_2P_256x32_c2_bm_bist``. Sample address a is stored in bank a[0]
at row a[8:1], in the low 24 bits of the word. Port A writes and port B reads.
Lane L holds only the taps whose offset parity equals L, so its read address
wp - offset falls in bank wp[0] xor L. The two lanes never meet on a bank, and
the 2x2 crossbar between banks and lanes changes its setting once a sample.

The tile keeps a history count of the samples written since its reset,
saturating at 512. A tap whose offset is not below the count reads zero
instead of the bank data. Rows never written since the reset therefore never
reach the arithmetic, the first 511 samples after a reset are defined, and the
reference model starts from a delay line of zeros.

3.2 Page store
--------------

Each lane has one ``RM_IHPSG13_1P_64x64_c2_bm_bist`` holding two pages of 32
entries at {page, index}, with a tap count for each page beside it. The page
loader refuses a 27th tap of one parity, so a lane holds at most 26 taps a
page. With LANES = 1 the one lane takes taps of either parity, at most 26 a
page, and cfg_count1 reads zero. A page write goes to the inactive page only
and takes one RAM cycle. It uses a C0 cycle in which its lane reads nothing.
The write slot of every sample is such a cycle, so a page write never delays a
read.

A swap armed with target index s takes effect when the tile issues the write
slot of the sample with index s at C0, where the active page changes and k
restarts at zero. That slot follows the end-of-sample slot of the sample
before s, so the swap can show before sample s arrives (interface
specification, section 7.3). Every tile receives each sample with the same
index, so all sixteen links change on one sample.

3.3 Issue stream
----------------

For each sample the tile issues one stream of slots into both lanes. It starts
with the write slot W, continues with one read slot for each tap of the busier
lane, and ends with the end-of-sample marker in slot E. The other lane issues
empty slots until E.

The write slot writes the new sample into bank wp[0] at C3, after the previous
sample's last read at C3 and before the new sample's first. Offset 511 thus
reads the oldest sample before it is overwritten, offset 0 reads the new one,
and a port never reads and writes one row in the same cycle.

The marker is issued in every lane in the slot E = max(W + 8, last read slot),
and the next write slot follows E. It runs down each lane even when the lane
has no taps, so every sample produces a partial. The lower bound of W + 8 keeps
the partials of one index from busy and idle tiles at the tile edges together
for several cycles (section 10.5).

Stages C0 to C2 of the next sample need only wp + 1, k + 1 and the page bit,
so they run ahead while the last reads finish. While the next sample is late,
the write slot waits at C3 and the slots behind it hold. An arriving sample
waits in a one-entry buffer, and a sample that finds the buffer full is
dropped and sets the tile's overrun bit.

3.4 Lane pipeline
-----------------

Each lane has ten stages. Table 2 gives the work of each stage.

.. table:: Table 2. Lane pipeline

   =======  ===================================================================
   Stage    Work
   =======  ===================================================================
   C0       Coefficient RAM read at {page, index}, or a page write
   C1       RAM output registered beside the macro
   C2       Row (wp - offset)[8:1] and history check. Slope x k, first half
   C3       Bank read on port B, or the sample write on port A in the write
            slot. Slope x k, second half
   C4       Bank output registered beside the macro
   C5       Crossbar select. Gain = base + product, saturated
   C6, C7   Complex multiply in two stages
   C8       Accumulate into the link register, a single-cycle loop
   C9       On the marker, lane sums added for each link, rounded, saturated
            and registered at the tile edge as the partial
   =======  ===================================================================

The add at C8 stays a single-cycle loop, because consecutive taps may feed the
same link. Each link register has a loaded flag, and both clear with every
marker and with reset. The first tap of a link in a sample loads instead of
adding, and a link that no tap loaded holds zero, which C9 adds without a mask,
so no sum from an earlier sample or page survives.

3.5 Partials and monitor
------------------------

The C9 add of one link's two lane sums, with its rounding and saturation,
stands in a module of its own (fce_tile_partial, one for each link). The
tile's synthesis maps it apart from the rest, with a Brent-Kung carry tree:
mapped with the rest, it became a ripple of about 30 gates, which missed
setup on the routed tile (run T18, sign-off run S33: -0.14452 ns). Mapped
apart it reads 2.113 ns from a lane's sum register to the partial register
at slow without wires, against 4.189 ns before (commit 845bf41).

The tile holds its partial and its sample index at its edge until the next
marker reaches C9, so it needs no output queue. The monitor keeps, since it
was last cleared, the largest occupancy E - W + 1 (at most 27) and the
largest latency from the write slot to
the cycle in which the partial appears at the tile edge.

4 Chip
======

4.1 Receive lanes
-----------------

Each receive lane captures data and frame on both clock edges in registers
beside the pads. A 12-beat deserializer on the lane clock assembles a 48-bit
word every 200 ns, copies it into a hold register and changes a toggle. The
core side sees the toggle through two synchronizer registers, within three
core cycles and more than 170 ns before the hold register is next written. It
ignores the toggle while the lane is in reset and takes the toggle's level as
its reference when the lane's release has reached core_clk, so a reset never
delivers a word.

4.2 Sample aligner
------------------

The sample aligner gives the whole core one sample index. Each enabled lane
feeds a two-word FIFO on core_clk. A sample tick takes one word from each
enabled lane in the same cycle and hands the four channel samples and their
index to the four tiles, which therefore run in step. A disabled lane supplies
zeros. Ticks are at least 27 core cycles apart (section 10.5). A tick that
falls due earlier, as when a change of CTRL.RX_EN restarts pairing on the
other lane's next word 11 to 17 cycles after the last tick, waits in the lane
FIFO, whose second slot keeps the lane's next word.

Pairing restarts after a reset of either lane or of the core data path, after
a slip, and after any change of CTRL.RX_EN. Until then both FIFOs are empty
and words are discarded. Pairing starts with the first two words, one from
each enabled lane, that arrive within 14 core cycles (half a sample) of each
other, or with one lane enabled, with that lane's first word. The pin lane
skew is limited to 80 ns so that this match is unambiguous (section 10.4).
While paired, each lane holds at most one word between ticks, because the
other lane's word of the same sample follows within 14 cycles. A second word
waiting in one FIFO therefore shows that the other lane missed a sample, and
it sets the lane's slip bit and restarts pairing. A pause of the leading lane
leaves instead the other lane's word waiting, and a word that finds it waiting
for longer than the 14-cycle window restarts pairing too. A short pause of
either lane is caught this way as well as a long one. The plan's four-word FIFO would have
paired the lanes several samples apart after such a pause without any sign, so
two words are enough and the other two were removed.

4.3 SPI port, register file and page loader
-------------------------------------------

The SPI port runs in mode 0. A shift register on spi_sclk exchanges command,
address and data with the register file on core_clk through a toggle
handshake. A received word is copied into a hold register, and the request
toggle changes, on its last SCLK rise. spi_cs_n high resets only the bit
counter and the shift register. The hold register, the toggles and their
synchronizers are reset by rst_n alone, so a transfer cut short does nothing
and the end of a transfer never raises a second request.

The page loader assembles a 64-bit entry from ENTRY0 to ENTRY3 and, on the
write of ENTRY3, sends one append request to the selected tile, which writes
it into the lane of its offset parity and answers with done or refused. CLEAR
is sent the same way, and a new request waits for the previous answer. An
accepted SWAP target goes to all four tiles at least one sample period before
the swap sample, because it lies at least two samples ahead.

4.4 Combiner
------------

When all four partials are valid, carry one sample index, and that index has
not been combined yet, the combiner sums them for each output, rounds,
saturates and writes one entry of two 48-bit words, one for each transmit
lane, into the transmit FIFO. With ticks at least 27 cycles apart the
partials of one index stand together at all four tile edges for at least 8
cycles, so every index is combined. An index that a tile never produces
(after an overrun, which such ticks cannot cause) is skipped.

The first stage adds the partials in pairs behind the long wires from the
tile edges. Each pair sum is a carry select: the upper 13 bits are added for
each carry (0, 1 or 2 with the rounding constant) that the lower 13 bits can
give, and the lower carry picks one. Written as one add it was mapped as a
ripple, and sign-off run S32 read setup -0.013 ns from a tile's partial to
the pair register. A SAT miter proved the carry select equal to the plain
add (commit 845bf41).

From Release 1.1 the second stage also flags saturation. Output channel j
signals a clip in the cycle in which the pair registers hold a valid sample
and its I or Q total lies outside the 12-bit range, the same compare that
selects the clamp. The four clip signals go to the register file, which sets
STATUS.CLIP0 to CLIP3 at the edge at which the word register takes the
sample (section 12).

4.5 Transmit FIFO and lanes
---------------------------

The transmit FIFO holds eight entries of 96 bits and crosses from core_clk to
tx_ref with Gray-coded pointers. The read side starts at four entries, and the
serializers start their first word at the next divider phase that puts beat 0
on a rising forwarded edge, within two tx_ref periods, rather than at a
free-running word boundary that could add up to one word period. The latency
after a start then varies only with the divider phase and the tap load, as the
interface specification gives in section 5, and stays fixed for as long as the
stream lasts (section 10.6). A running stream that finds the FIFO empty at a
word boundary sets TX_EMPTY and starts again at four entries. A word that
finds the FIFO full is dropped and sets TX_FULL.

A reset of the tx domain clears both pointers together with the sequencer.
Each side is released through its own synchronizer, and writes stay blocked
until the write side has seen the read side leave reset. A core reset would
clear the read side at any moment of tx_ref under the running sequencer, so
it flushes the FIFO instead. Its request is held on core_clk until the tx_ref
side has seen it, and while it lasts the read pointer follows the write
pointer and the FIFO reads as empty. The sequencer stops draining without an
underrun, finishes the word in flight and sends idle words. Draining
therefore always starts from empty at half full, and the latency after any
reset is the same.

The flush needs tx_ref, so RESET.CORE is written while tx_ref runs
(interface specification, section 9.2). With tx_ref stopped, the combiner's
writes are not held: they fill the FIFO and set TX_FULL, also after the core
has left reset. When tx_ref runs again, the request reaches the read side
only after the two stages of its synchronizer, and a word boundary among
those edges takes one queued word. The flush then moves the Gray-coded read
pointer by up to eight places in one tx_ref edge, which the write side's
synchronizer, built for steps of one, can take mixed for a core cycle and
read as full. With tx_ref at 60 MHz, the flush crosses both ways in at most
about 150 ns, within the 32 cycles of the core reset and before the combiner
writes again.

Each lane serializes 12 nibbles a sample. Data and frame are launched on
tx_ref falling edges. A divider register toggles on tx_ref rising edges and
drives the forwarded clock through a clock buffer and a matched delay, so data
changes midway between forwarded edges. Beat 0 is the beat centred on a rising
edge of the lane clock, in both directions, and a serializer starts a word only
in the divider phase where that holds. Both lanes start every word on the same
edge.

The tx_ref input pad passes a falling edge about 0.56 ns later than a rising
one at slow, and 0.25 ns later at fast. The forwarded clock path therefore
carries standard delay cells that match this offset at both corners. The six
pads of each lane sit side by side, and their launch registers share one clock
leaf and have equal routes to the pads.

5 Clocks
========

5.1 Clock definitions
---------------------

Table 3 lists the clocks by their SDC names, as used in the constraints and in
the sign-off limits.

.. table:: Table 3. Clocks in the func mode

   ==========  ==========================================  ===========  ===========  ==========
   Clock       Source                                      Period (ns)  Setup        Hold
                                                                        uncertainty  uncertainty
                                                                        (ns)         (ns)
   ==========  ==========================================  ===========  ===========  ==========
   core_clk    Pad core_clk                                7.142        0.20         0.05
   rx_clk0     Pad rx0_clk                                 33.333       1.00         0.05
   rx_clk1     Pad rx1_clk                                 33.333       1.00         0.05
   tx_ref      Pad tx_ref                                  16.666       0.50         0.05
   tx_fwd      Generated, tx_ref / 2, on the clock buffer  33.332       1.00         0.05
               after the divider register
   tx_fwd0     Generated from tx_fwd on port tx0_clk       33.332       1.00         0.05
   tx_fwd1     Generated from tx_fwd on port tx1_clk       33.332       1.00         0.05
   spi_sclk    Pad spi_sclk                                100.000      3.00         0.05
   ==========  ==========================================  ===========  ===========  ==========

The setup uncertainty is 200 ps on core_clk and 3% of the period on every
other clock.

5.2 Clock groups and crossings
------------------------------

tx_ref, tx_fwd, tx_fwd0 and tx_fwd1 form one synchronous group and are timed
against each other. This keeps the output windows of the transmit lanes, which
are launched by tx_ref and checked against tx_fwd0 and tx_fwd1 at the ports,
under timing. The groups {core_clk}, {rx_clk0}, {rx_clk1}, {tx_ref, tx_fwd,
tx_fwd0, tx_fwd1} and {spi_sclk} are asynchronous to each other.

Every crossing between groups uses a two-register synchronizer (``fce_sync``)
or the Gray-pointer FIFO (``fce_async_fifo``). Every crossing path is bounded
by a maximum delay of 7.0 ns and has no hold check. The bound is one period of
the fastest capturing clock, so the bits of a Gray pointer never arrive more
than one code apart, and held data settles before its toggle is seen. The
asynchronous relation is written as these path constraints alone and not as
clock groups, because a clock-group exception would also remove the maximum
delay.

6 Resets
========

6.1 Reset domains
-----------------

The pad rst_n asserts every reset asynchronously. The core, rx0, rx1 and tx
domains, and each side of the transmit FIFO, have their own reset
synchronizer, which releases its domain two cycles of the domain's clock after
the last request ends. The soft resets come from the register file as pulses
of exactly 32 core cycles and enter the same synchronizers. The register file
and the SPI handshake are reset by rst_n alone. Table 4 lists the domains.

.. table:: Table 4. Reset domains

   ====================  ==========  ==============================================
   Domain                Clock       Reset requests
   ====================  ==========  ==============================================
   Register file, SPI    core_clk    rst_n
   handshake
   SPI shift register    spi_sclk    rst_n, and spi_cs_n high for the bit counter
                                     and shift register
   Core data path        core_clk    rst_n, RESET.CORE
   Receive lane n        rx_clkn     rst_n, RESET.RXn
   Transmit lanes        tx_ref      rst_n, RESET.TX
   FIFO write side       core_clk    rst_n, RESET.TX
   FIFO read side        tx_ref      rst_n, RESET.TX, and a flush on RESET.CORE
   ====================  ==========  ==============================================

Every control register (valid bits, counters, pointers, toggles and
synchronizer stages) takes its reset asynchronously. Data registers have no
reset and are used only under a valid bit. A domain whose clock is stopped
stays in reset until its clock runs, and the core side of each crossing waits
for the domain's release to reach core_clk before it accepts anything from
it.

6.2 Reset of one domain alone
-----------------------------

Table 5 gives what a reset of one domain does while the others keep running.
No port accepts a transfer while the logic behind it is in reset.

.. table:: Table 5. Reset of one domain

   ==========  ====================================================================
   Reset       Effect while the other domains run
   ==========  ====================================================================
   RESET.CORE  Aligner FIFOs emptied and INDEX set to 0xFFFF. Every tile empties
               both pages, disarms the swap and clears k, the history count, the
               sample buffer, the pipeline and the monitor. The combiner forgets
               the last index. The transmit FIFO is flushed at tx_ref edges, and
               the lanes finish the word in flight and send idle words from the
               next word boundary. Appends, clears and swaps are refused with
               their STATUS bits
   RESET.RXn   The lane's deserializer and toggle clear and its words are
               discarded. Pairing restarts after the release. The tiles hold
               their partials. The transmit FIFO runs empty, sets TX_EMPTY
               and restarts at half full if the gap empties it. Otherwise the
               latency shortens by the gap
   RESET.TX    Divider and serializers clear, and the lane pins are low. Both
               FIFO sides clear, and combiner words are discarded without
               TX_FULL until the write side has seen the read side leave
               reset. From Release 1.1 a clipped one still sets its flag
   ==========  ====================================================================

TX_EMPTY is set only when a running stream finds the FIFO empty, and not when
a reset of the FIFO stops the stream.

6.3 Reset lengths
-----------------

rst_n must be held low for at least 250 ns. A soft reset lasts exactly 32
core cycles (228.6 ns). Table 6 gives what each reset must clear and what that
needs.

.. table:: Table 6. Needs of the reset lengths

   ======================  =======================================================
   Item cleared            Need
   ======================  =======================================================
   Clocks                  None, because every control register clears
                           asynchronously. Release follows two cycles later
   Pipelines               None. Tile stages, sample buffer, deserializers and
                           serializers lose their valid bits at once
   Reset network           A few ns at slow to every register
   Receive toggle          Three core cycles, for the toggle change caused by the
                           reset to pass the core-side synchronizer
   Release of a domain     Three core cycles, to return to core_clk
   Transmit FIFO           None. RESET.TX clears both sides and both pointer
                           synchronizers, and the flush of RESET.CORE is held
                           until the tx_ref side has seen it
   ======================  =======================================================

The largest need is three core cycles (21 ns) beside the reset network, so a
soft reset has about ten times the length it needs, and rst_n more.

7 Modes and Test
================

There are two modes. In ``func`` the clocks of Table 3 apply, and scan_en and
test_mode are low. In ``shift`` every clock pin is driven at 25 MHz (40 ns)
with 1.2 ns of setup uncertainty, and scan_en and test_mode are high. Where
the shift constraints keep tx_fwd, it is tx_ref / 2 with an 80 ns period.

The design has full scan. Clock gates are ``sg13g2_slgcp_1`` cells behind the
wrapper ``fce_clock_gate``, with their test enable driven by scan_en. test_mode
bypasses the reset synchronizers and masks the soft reset requests, so every
reset follows rst_n directly. Table 7 lists the twelve chains.

.. table:: Table 7. Scan chains

   ===============  ==========  ====================================================
   scan_in index    Count       Chains
   ===============  ==========  ====================================================
   2t, 2t + 1       8           Tile t, two chains stitched inside the tile
   8 to 10          3           Top registers on core_clk
   11               1           Mixed chain of rx_clk0, rx_clk1, tx_ref and spi_sclk
                                segments
   ===============  ==========  ====================================================

In the mixed chain the segments are joined through lockup latches at the top,
and the registers on falling edges come first in each segment, so that every
register holds its own bit of the shift.

8 Floorplan and Power
=====================

8.1 Utilization
---------------

Utilization is the area of standard cells (fill and decap excluded) and
macros, or of tiles at the top, over the core area. It is the figure that
OpenROAD reports. The target is 53% in the tile and 50% at the top.

8.2 Tile
--------

The tile is an upright rectangle of 1.5:1 with a core of 981.60 x 1,474.20 um
and a die of 1,001.76 x 1,496.88 um (section 10.3). All macros sit against the outer long edge. Table 8 gives the
stack from south to north.

.. table:: Table 8. Tile macro stack, south to north

   =================  ===============================  ================  =========
   Row                Macro                            Size (um)         Pins face
   =================  ===============================  ================  =========
   Coefficient RAM 0  RM_IHPSG13_1P_64x64_c2_bm_bist   784.48 x 64.36    North
   Lane logic
   Coefficient RAM 1  RM_IHPSG13_1P_64x64_c2_bm_bist   784.48 x 64.36    South
   Bank 0             RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97   North
   Bank band          100 um
   Bank 1             RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97   South
   =================  ===============================  ================  =========

Both lanes share one region between their coefficient RAMs, so the coefficient
read and its interpolation multiply stay beside each RAM, and the lane sums
meet at the interface pins without crossing a macro. Coefficient RAM 1 and
bank 0 stand back to back as a wall across the tile. Every SRAM closes both
vertical signal layers (Metal2 below its pins, Metal4 under its own supply
pins), so every net between the lanes and the banks passes the channel of
about 186 um beside the wall, which holds no cells. These are the bank reads
of both lanes, the write path and the bank addresses, about 110 nets of the
RTL and about 220 after synthesis and the clock tree (run T11). Each of them
gets buffers at the east end of the bank band, at most eight loads each,
from which the route through the channel is no longer than one over the
wall. Clock nets are buffered so after the tree, and signal nets before
global routing. That corner of the band is closed to every cell but buffers,
so that no lane register is placed across the wall from its lane. Both
banks face the band between them, which holds their output registers. Their
addresses, write data and enables come from the lane and issue registers
without a further stage. The interface pins lie on the inner long edge in a band centred on
the lane logic. Every tile input feeds a register within 50 um of its pin,
and every tile output comes from a register. Every SRAM DOUT bit feeds one
register within 50 um of its pin and nothing else.

The tile routes signals on Metal1 to Metal5 and carries its grid on TopMetal1.
Metal5 stripes over the SRAMs reach their Metal4 supply pins.

8.3 Chip
--------

The chip places the tiles 2x2 around a central vertical band, with a plain
channel of at most 50 um between the north and south tiles of each column.
u_tile0 is placed south-west in R0, u_tile1 north-west in MX, u_tile2
south-east in MY and u_tile3 north-east in R180, so every interface edge faces
the band. The band holds the aligner, combiner, register file and page loader,
with the core_clk root at the die centre. The receive logic sits in a west
strip beside its pads, the transmit logic in an east strip, and the SPI logic
at the north end of the band.

The die is set by the utilization target and not by the pads. The core is
3,568.32 um square and the die 4,295 um (section 10.3). Each edge then
has room for 45 pads of 80 um between the corner cells, 180 in all, against 57
signal pads and about 24 supply pads, and the ring is completed with I/O
fillers. The die is therefore not pad-limited. That target cannot be met with
these macros and stands as not met. Table 9 gives the pads of each edge.

.. table:: Table 9. Pad ring

   ======  =============================================  ======  ======  =====
   Edge    Signal pads                                    Signal  Supply  Slots
   ======  =============================================  ======  ======  =====
   West    core_clk (southmost slot), receive lanes 0, 1  13      6       45
   South   rst_n, next to the south-west corner           1       6       45
   East    tx_ref, transmit lanes 0, 1                    13      6       45
   North   SPI, scan_en, test_mode, scan_in, scan_out     30      6       45
   ======  =============================================  ======  ======  =====

Every pad is an ``sg13g2_IOPad*`` cell, and outputs use the 30 mA pad. The
supply pads of each edge are two VDD, two VSS, one IOVDD and one IOVSS.

8.4 Clock distribution
----------------------

core_clk runs from its pad to the die centre and then in an H to the four tile
clock pins, which sit on each interface edge at mid height of the tile's lane
logic, 190 um south of the edge's middle. The tiles' orientations mirror these
pins, so the H stays symmetric. The planned
insertion is 2.3 ns to the tile pins and 1.5 to 2.0 ns inside a tile, against
6.0 ns. The four tiles are one hardened block, so their internal insertion is
equal up to on-chip variation, and the top registers on core_clk are balanced
to the tile registers to hold 0.8 ns of skew chip-wide. The SRAM clock pins
take their clock about 0.5 ns ahead of the registers around them (section
9.4).

The tree is built and balanced on placement estimates, which read the top's
register tree about 0.7 ns later than the routed extraction does. The final
balance is therefore made by the chip's ECO on the routed database: each top
register subtree that starts more than 0.60 ns before the latest tile
register (the latest tile clock pin plus the tile view's longest clock tree
path, at slow) gets a delay cell ahead of its root, chosen by measurement.
The chip-wide skew is then set by the tiles' own register spread (0.738 ns
flat at slow in chip run C33, tile registers 3.784 to 4.522 ns after the
pad).

Each receive lane has its own small tree beside its pads, with at most 3.5 ns
of insertion and 0.8 ns of arrival spread at the lane's capture registers.
The transmit lanes share one tx_ref tree beside their pads.

8.5 Power
---------

The top carries power on TopMetal2 and TopMetal1, and over the tiles on
TopMetal2 alone, joined to the tiles' TopMetal1 grid pins. The static IR drop
of 3% per rail is shared as 1.5% in the tile and 1.5% at the top, because the
two drops add. The SRAMs are abstract views in the layout and their Liberty
gives no leakage, so static IR and power figures inside the macro outlines are
estimates.

9 Budgets
=========

9.1 Pin budgets
---------------

The interface windows give the budgets at the pins in Table 10. The SPI
input window is read as 10 ns either side of the rising edge.

.. table:: Table 10. Pin budgets

   ===================  ==============================================================
   Port                 Budget against its clock at the pin
   ===================  ==============================================================
   rxN_data, rxN_frame  Input delay min 3.0 ns, max 13.667 ns, both edges
   txN_data, txN_frame  Output delay min -3.5 ns, max 3.5 ns against tx_fwdN, both
                        edges, into 8 pF
   spi_mosi, spi_cs_n   Input delay min 10 ns, max 90 ns from SCLK rise
   spi_miso             Output delay max 10 ns to SCLK rise, launched on the fall
   scan_in              Input delay min 10 ns, max 20 ns in shift
   scan_out             Output delay max 8 ns in shift
   ===================  ==============================================================

At the tile boundary, 6.942 ns are left of the core_clk period after
uncertainty. The top takes 4.0 ns for its launch register, the wire across the
band and its own logic, and the tile keeps 2.9 ns to its edge register. The
top delivers the tile reset within 2.5 ns.

9.2 Receive capture
-------------------

A capture register sees the pin window shifted by its clock insertion Lc and
its data delay Ld. Setup holds while Ld - Lc stays below 3.0 ns less the
1.0 ns uncertainty and the register's setup time, about +1.9 ns. Hold holds
while Ld - Lc stays above -3.0 ns plus 0.05 ns and the hold time, about
-2.9 ns. The data delay of every bit of a lane must stay in that band at both
corners, with the lane's 0.8 ns of clock spread inside it.

9.3 Transmit spread
-------------------

The transmit pad-time spread of data, frame and clock is at most 1.0 ns at
both corners. Table 11 shares it out.

.. table:: Table 11. Transmit spread

   ===================================================  =========
   Contribution                                         ns
   ===================================================  =========
   Residual input-pad edge offset after matched delay   0.2
   Output-pad on-chip variation                         0.4
   Output-pad rise against fall                         0.2
   Launch and routing mismatch                          0.2
   Total                                                1.0
   ===================================================  =========

The output pads' rise into 8 pF is 0.3 to 0.4 ns slower than their fall, more
than the table allows, and with one dlygate4sd3_1 as its matched delay the
forwarded clock reaches its pad after the data (tx0_clk rising 7.125 ns after
tx_ref against data and frame at 6.057 to 6.723 ns at slow in chip run C31,
a spread of 1.068 ns). Delaying the data registers instead met the spread
(0.670 ns, chip run C33) but took them 0.88 ns from the tx_ref tree's mean,
where sign-off allows port registers 0.5 ns (run S41). The chip's ECO
therefore swaps each lane's delay stage for a dlygate4sd2_1, about 0.3 ns
shorter at slow (0.720 and 0.673 ns at slow, 0.566 and 0.543 ns at fast,
flat timing of chip run C35).

9.4 SRAM timing
---------------

Both SRAMs have 5.2 to 5.4 ns from clock to DOUT at the slow corner, against
a 7.142 ns period. About 1.5 ns remain after uncertainty, and the early SRAM
clock adds about 0.5 ns, so each DOUT bit drives one register within 50 um of
its pin and nothing else.

The SRAM inputs need hold of 0.85 ns (address) and 1.03 to 1.05 ns (data and
mask) at slow, and 0.34 and 0.40 to 0.41 ns at fast, per pin in the macros'
slow and fast Liberty views. Clocking the SRAMs about 0.5 ns early covers about
half of that and costs little, because the setup times at these inputs are
below zero. The flow pads the rest, budgeted as an estimate at 500 delay cells
a tile until the routed tile gives the count.

10 Derivation of Sizes and Margins
==================================

10.1 Cycles and tap slots
-------------------------

140 MHz over 5 MS/s gives 28 core cycles a sample. One sample needs one write
slot and one read slot for each tap of the busier lane. The plan set aside one
more cycle for a page write, so 28 = 1 + 1 + 26 and each lane holds at most 26
taps, 52 a tile. Because the page write shares the write slot's idle RAM
cycle, a sample occupies at most 27 cycles and the spare cycle is margin for a
receive clock that runs fast.
The 48 taps of a channel (12 for each of four links) fit with any split of
parity up to 26 to 22.

Page writes are limited by SPI to one in about 13 us (four 32-clock writes at
10 MHz), one in 64 samples. The sustained occupancy is therefore at most 27
cycles, which leaves room for a receive clock that runs faster than the core
clock.

10.2 Arithmetic widths
----------------------

A product is the sum of two 12 x 16 products, so its magnitude is below 2^27
and it fits in 29 bits. A lane accumulates at most 26 products for one link,
and 26 x 2^27 < 2^32, so the 33-bit accumulator never wraps with a legal page.
The sum of both lanes is below 52 x 2^27 < 2^33 and fits in 34 bits. After the
shift by 10 it is below 52 x 2^17 < 2^23, so the 24-bit partial never
saturates with a legal page, and saturation is kept as a guard. The sum of
four partials needs 26 bits. After the shift by 4 it can exceed 12 bits, so
the output saturation clips with strong gains.

10.3 Core and die sizes
-----------------------

The tile macros use 293,511 um2 (two banks of 702.83 x 136.97 um and two
coefficient RAMs of 784.48 x 64.36 um). With an estimated 400,000 um2 of
placed cells, 53% gives a core of 1,308,500 um2, about 934 x 1401 um at 1.5:1,
which leaves a channel of 231 um beside the banks and 150 um beside the
coefficient RAMs. An earlier stack with the two banks back to back between
the lanes put both lanes' sums, reads and coefficient writes, about 450 nets,
through the 231 um channel, and its global routing overflowed (section 8.2).

The top has about 2,400 registers, mostly in the transmit and aligner FIFOs,
and an estimated 230,000 um2 of cells. With four tiles of about
1,320,000 um2 including their margins, 50% gives a core of 11,020,000 um2,
about 3,320 um square, and with 180 um pads and a 40 um gap a die of about
3,760 um. The four tiles alone need a core of at least 2.9 mm, whose ring
would hold about 144 pads, so no smaller die would be pad-limited either, nor
would one MAC lane a tile change this. These sizes rest on estimated cell
areas, and the first synthesis replaces them.

The IHP pad ring needs more than the 220 um allowed above: 70 um of seal ring
offset, a 70 um bond pad and the 180 um pad cell, 320 um from die edge to pad
inner edge, plus the core ring.

The outline is sized from routed cell areas, not from synthesis. The first
tile core allowed 11% of growth over the scan netlist, which placement alone
used, and the routed tile T15 ended at 57.48%. Table 12 gives where its cells
grew. The tile core now allows the 27.4% that T15 grew from the scan netlist
(370,090 um2 without synthesis buffers) to routing, so 471,347 um2 of cells
and 293,512 um2 of macros give 53% in a core of 980.64 x 1,470.42 um. With
the margins of 10.08 um and 11.34 um the die is 1,000.80 x 1,493.10 um, or
1,494,294 um2 against a goal of 1,500,000 um2. The partial adds mapped
apart (section 3.5, commit 845bf41) add 1,933 um2 of logic, and the same
sizing gives a core of 981.60 x 1,474.20 um and a die of 1,001.76 x
1,496.88 um, or 1,499,515 um2 (run T21). The channel beside the banks
is then about 268 um and beside coefficient RAM 1 about 186 um. The chip core
allows the 63% that the top's cells grew in run C25 (222,704 to 363,076 um2),
which with four tiles gives a core of 3,568.32 um square at 49.8% and a die
of 4,295 um (18,447,025 um2 against a goal of 18,500,000 um2), with 45 pad
slots an edge (180 in all) for 81 pads.

.. table:: Table 12. Growth of the tile's cells from the scan netlist to routing (run T15)

   ==============================================  ==========  =========
   Class                                           Area (um2)  Cells
   ==============================================  ==========  =========
   Scan netlist without synthesis buffers           370,090
   Logic at the floorplan, after the scan swap      387,948     27,092
   Placement repair buffers                          31,260      3,016
   Clock tree buffers                                39,285      1,010
   Hold buffers                                       4,703        288
   Wall crossing buffers of signal nets               4,971        241
   Port buffers                                         945        130
   ECO buffers and clones                               525         30
   Sizing of the logic and taps                       1,692
   Routed cells                                     471,329     32,003
   ==============================================  ==========  =========

The clock tree is the largest share. It takes a buf_16 for every branch, and
smaller leaf buffers would save up to about 15,000 um2 at the cost of the
tree's skew, which the chip-wide target needs. Of the 288 hold buffers, 89
(about 1,450 um2) feed SRAM inputs, so removing those that the early SRAM
clocks cause would move the utilization by at most 0.1 point. Neither was
changed.

10.4 Pairing window and lane skew
---------------------------------

Half a sample is 100 ns, 14 core cycles. The arrival of a word at the aligner
follows its pin time by a fixed delay plus the sampling phase and resolution
of the toggle synchronizer, and the mismatch of the two lanes' pads, clock
trees and deserializers. Together these change the difference between the two
lanes' arrivals by up to about 20 ns, just under three core cycles. With a pin
skew of at most 80 ns, the words of one sample arrive less than 100 ns apart,
and words of neighbouring samples arrive more than 200 - 80 - 20 = 100 ns
apart. Only words of one sample can then pair within 14 cycles. A limit of
100 ns would leave no such margin.

10.5 End-of-sample marker
-------------------------

A partial appears at the tile edge a fixed number of cycles P after its marker
slot and stays until the next one. A tile with no taps has E = W + 8. A tile
with 26 taps in one lane has E = W + 26, and may lag the idle tile by d cycles
when its sample waited in the buffer. Because the synchronizers quantize
arrival times, words of an unchanged stream arrive 27 to 29 cycles apart, and
27 occurs more often when the receive clock runs fast. After a change of
CTRL.RX_EN the other lane's next word can arrive 11 to 17 cycles after the
last tick, so the aligner holds every tick until 27 cycles after the previous
one.

With a tick spacing T, the idle tile holds partial n until W + T + 8 + P, and
the busy tile presents it from W + d + 26 + P. Both are present for
T - 18 - d cycles. With T = 27 and d up to 1, they overlap for at least 8
cycles. Without the lower bound of W + 8, the overlap would be T - 26 - d,
which is one cycle or less, and the combiner could miss the index. Every word
gets a tick up to one word in 27 cycles, 140 MHz / 27 = 5.185 MS/s, 3.7% above
the nominal rate. Above it a word finds its predecessor still waiting in the
lane FIFO, which sets SLIPn and restarts pairing, and the words lost then get
no index.

10.6 Transmit FIFO
------------------

The combiner writes one entry every 200 ns, with a jitter of a few tens of
nanoseconds from tap counts and arrival times, and the lanes read one every
200 ns of tx_ref. Starting at half full leaves four entries of margin each
way. Jitter and pointer synchronizers use less than one, and the other three
absorb the drift between the receive source and tx_ref, about 3 ms at a
200 ppm offset. An unbroken stream therefore needs tx_ref derived from the
same reference as the receive lanes. Otherwise the FIFO runs empty or full at
that interval and restarts at half full. The latency from combiner to pins is
three sample periods plus the pointer synchronizer and the divider phase,
about 0.7 us.

10.7 Cell estimates
-------------------

With LANES = 2, the setting nearest the planning estimate, a tile is about
24,800 logic cells (30,800 with buffers and ties, 370,000 um2 with scan) and
the top about 11,600 (223,000 um2), about 110,800 cells in all (runs T1 and
C2). The planning figures of 17,000 and 13,000 cells were estimates made
before synthesis. The outline at RTL freeze allows at most 1,500,000 um2 for
the tile die and 18,500,000 um2 for the chip die.

11 Verification
===============

11.1 Reference model
--------------------

The reference model (``model/fce_model.py``) computes the outputs bit-exactly
from the interface arithmetic, by sample index, starting from a delay line of
zeros and applying page swaps at their target index.

The model takes a release, 1.0 by default. With Release 1.1 it also sets
CLIPj for every sample whose rounded sum of channel j lies outside the 12-bit
range in I or Q. The case generator places each flag in time, between 100 and
450 ns after its sample's tick. In a scratch simulation of every 1.1 run,
with a monitor bound to the aligner and the combiner, the flag followed its
tick by 18 to 39 core cycles (129 to 279 ns). A STATUS read checks a flag only
where every clip of its channel falls wholly before or after the read's
100 ns window, and masks it otherwise. With Release 1.0 the generator writes
the committed cases byte for byte, which the model's unit checks confirm on
every call.

11.2 Chip testbench
-------------------

The chip testbench drives the pins of ``fce_top`` with receive lanes, an SPI
host and a transmit receiver, and checks every output word against the
reference model. It is written from this specification and the interface
specification, independently of the RTL. Table 13 lists its twelve runs,
the most that sign-off allows. Release 1.0 ran the two lane pauses as runs of
their own (pause_lag and pause_lead). From Release 1.1 they are one run,
pauses, which makes room for clip. The cases are written by
``model/gen_cases.py`` for Release 1.1 and hold from Release 2.0 on, whose
function is that of 1.1.

.. table:: Table 13. Testbench runs

   ============  ==========================================================
   Run           Content
   ============  ==========================================================
   workload      Sustained traffic, 26 taps in one bank, page writes and a
                 swap in mid-stream, activity for power, the CYCLES and
                 LATENCY figures of every tile, MONITOR.CLEAR swept over
                 the 28 core cycles of a sample
   review        The failing cases R1 to R5 and S1 to S6 of the design
                 review
   spi           Transfers cut short at every bit, spi_cs_n released 10 ns
                 after the last SCLK fall and high for its 50 ns minimum,
                 reads and writes of every register, SPI mode 0 asserted
                 at the pins
   lanes         Lane skew to 80 ns, opposite ppm offsets, slips, one lane,
                 CTRL.RX_EN changes
   resets_soft   Each soft reset alone in traffic, swept over the cycles of
                 a receive word and a transmit word
   resets_pin    rst_n from an undefined state at its minimum length, swept
                 over receive and transmit words, rst_n while both receive
                 clocks are stopped inside a word
   pages         Appends, clears and swaps with every refusal
   events        A 50 MHz receive burst that slips both lanes, transmit
                 FIFO empty and full (tx_ref held for 3 us), lanes
                 disabled, the tx domain reset after TX_FULL
   test_mode     Soft resets of the core and tx domains masked in test mode
   test_mode_rx  Soft resets of the receive lanes masked in test mode
   pauses        The lagging lane, then the leading lane, pauses for one,
                 two and three samples
   clip          Each output clipped alone in I and Q at both
                 signs, outputs exactly at and one past full scale, a
                 clear during clips on consecutive samples, a read and a
                 clearing write swept over 28 core cycles around one clip,
                 clips that the full transmit FIFO drops or that its reset
                 discards, the flags and the other STATUS bits cleared
                 apart, flags kept through every soft reset and cleared by
                 rst_n, RESET.CORE swept over 28 core cycles around a clip
                 while every sample clips, rst_n while every sample clips,
                 the end of RESET.TX swept over 28 core cycles around four
                 clips, RESET.RX0 and RESET.RX1 swept over a word among
                 clips
   ============  ==========================================================

Three more runs stand in an extra bench of the sign-off configuration, which
runs them under coverage and mutants but not as bench runs. rx_switch moves
the stream between both lanes and one lane 96 times, with lane 1 leading by
80 ns and 26 taps in each lane of tile 0, and checks that every index leaves
once and in order with no STATUS bit. core_reset_tx writes RESET.CORE at four
points of a transmit word in a running stream and checks that the word in
flight finishes, TX_EMPTY stays clear and the stream restarts with the right
words. rx_fast runs the receive clocks faster than the tick rate, with words
26.4 core cycles apart, for 200 words with both lanes and then with each lane
alone, after 40 words at 27.2 cycles that must set no SLIP bit. The held
ticks meet the next word in the tick cycle and while its predecessor waits,
so each fast phase must set the SLIP bit of the leading or only lane and no
other STATUS bit, and every output word must match a slot once and in order.
Its offset 0 taps feed every link from every tile, so that a stale word of
either lane matches no slot.

In Release 1.1 every run of Release 1.0 reads the same cases as in 1.0 except
for its STATUS reads, which check the clip flags that the model expects. The
model expects a flag set at some STATUS read of workload, review, lanes,
pages, events, test_mode and test_mode_rx.

The clip run's pages make output j the sum of input j and input j + 1 at
1/16, and its stream keeps every output within 1,063 of zero, so that a word
with one large input clips one chosen output or takes it exactly to full
scale. The parts with resets in traffic load one tap of gain 2 in each tile
instead, so that each output follows its own input and the reload after a
core reset takes two writes a tile. The run simulates 3.85 ms in 3.9 s
(run h4_function).

To meet a clip with its clearing write in one cycle, the bench locks both
receive clocks to core_clk at six periods to 28, so that every word arrives
in the same core cycle of its slot. One sample then clips all four outputs,
and a STATUS access is placed on each of 28 consecutive core cycles after
that sample's last beat, once as a read and once as a clearing write, whose
result a later read records. A read is requested on its 16th SCLK rise and a
write on its 32nd, so the read starts 1,600 ns later. The bench takes both
requests to reach the core in the same cycle, where the read returns the
value before the write acts. The interface specification does not state
this, and it holds where reads and writes share one request path. Because
the hardware set wins, a write must then keep the flag exactly at the steps
at which the read does not see it yet, and the bench checks this for each
flag, with steps on both sides of the clip. If the clear won instead, one
step would show the flag neither read nor kept. The check uses no internal
signal and no fixed latency, so nothing in it changes on a netlist or with
the phase of the clocks. In 24 scratch runs of the clip case with seeds 1 to
24, which move the clock phases, the clip fell between steps 12 and 13 or
between 13 and 14.

Each reset also meets clips in traffic. RESET.CORE is written while every
sample clips output 0, on each of 28 consecutive core cycles around a sample
that alone clips output 2. The sample before it clips output 1, and the two
after it clip output 3. A STATUS read on the same cycle at each step, and a
read after each reset, give a read table and a reset table as for the
clearing write. The bench takes the reset to lose the sample that the
combiner would complete two core cycles after the write's cycle, because the
edge that ends that cycle registers the request, the next edge starts the
reset pulse, and the core reset clears the pair registers at once. That
sample is the one being completed when the reset takes effect, which sets no
flag by section 7.4 of the interface specification. A flag must therefore be
kept at exactly the steps at which the read two steps later sees it, and the
bench checks this for each flag. Outputs 0 and 1 are kept at every step,
output 3 is lost at every step, and output 2 is kept from step 11 and read
from step 13 (run h4_bench). The interface specification does not give the
two cycles, so they are taken from the design, and unlike the check of the
clearing write this one depends on a fixed latency. After each reset both
lanes pause for four samples, so that INDEX is known when the pages are
loaded and swapped in again.

rst_n is pulsed at four points of a sample while every sample clips every
output. The flags read clear after it, still clear while the emptied pages
run, and set again once the pages are loaded. The end of RESET.TX is swept
over 28 core cycles around four clips on consecutive samples, one output
each, so that at one step a clip falls in the first core cycle after the
transmit FIFO leaves reset. Every flag must be set at every step.

RESET.RX0 is swept over the 28 core cycles of a lane 0 word and RESET.RX1
over every fourth cycle of a lane 1 word, while output 0 clips on the six
samples before the reset and output 1 on the six after it. With both lanes
enabled pairing stops when a receive reset begins. A sample of this run
reaches the combiner about 25 core cycles after its last beat, as the clip in
the clearing-write sweep shows, and the reset lasts at least 34, so no sample
can complete in the first core cycle after the reset ends. These steps check
instead that the first samples of the restarted pairing set their flag. The
case model places the restart only to within four samples, so it judges the
flag from the fifth sample after the reset. In three more receive resets
(RX0, RX1 and both) the lanes are silent for the four samples after the
reset, and the first sample of the restarted pairing alone clips output 2.

Each of these checks was seen to fail on a scratch copy of the patched RTL,
with the clip run alone. The soft reset pulse started one cycle early fails
at step 11 of the RESET.CORE sweep, and the combiner's reset made one cycle
late, so that the sample in its pair registers completes, fails at step 10.
STATUS bits 11:8 cleared by RESET.CORE fail at every step. A clip dropped in
the first core cycle after the transmit FIFO's write side leaves reset fails
at one step of the RESET.TX sweep. Clips dropped within 45 core cycles of
the aligner finding a pair fail the three resets with silent lanes, while
every swept receive reset passes. rst_n leaving the flags fails the reads
after each rst_n. No change was found that lets a sample pass a core reset
and leaves the rest of the run working (one that keeps the tiles and the
combiner out of RESET.CORE fails on the output words first), so the check
that output 3 is lost at every step was not seen to fail alone. With bench
seeds 1 to 12 the clip run passed, and output 2 was first read at step 13 or
14 of the RESET.CORE sweep.

Up to Release 1.1 the events case held an end operation where its program
meant to turn the output checker off while tx_ref is held, so the run
stopped at its 140th operation, and the hold of tx_ref, the TX_FULL read and
the reset of the tx domain after it were never simulated. The generator now
writes the watch operation there and turns the checker on again after the
TX_FULL read. The regenerated case (153 operations, last slot 2,203) passed
on the Release 1.1 RTL with 339 output words checked up to slot 2,207
(run l1_bench).

The workload run reads every tile's monitor over SPI and prints
``FIGURE sample_cycles N``, the largest occupancy, which must not exceed 28,
and ``FIGURE sample_latency N``, the largest write-to-partial latency. A scan
shift simulation through every chain of the final netlists and a four-state
simulation in which no control output is unknown after reset are the
project's own checks beside it.

One long run, ``k_saturation``, stands outside Table 13 and outside
continuous integration, because k reaches its limit only 65,536 samples
(13.1 ms) after a swap. It loads one tap in each tile, swaps once and sends a
constant input word for 65,900 samples, so that every output follows the
gains alone. The outputs are checked against the model at the start of the
ramp, in its middle and from 300 samples before the limit to 360 samples
after it, where they must hold still. At the commit that added it the run
passed with 65,902 output words placed. It simulates 13.26 ms, or 1.86
million core cycles, in 10.0 s with Verilator 5.046 on one thread (1.32 ms
of simulated time a second), against 5.8 s for all twelve runs of Table 13.
It is started with ``tb/long_runs.sh``, which builds the bench through the
sign-off bench check and passes only on a final ``BENCH PASS``. With k made
to wrap instead of saturating, by hand in a scratch copy of the RTL, the run
fails at the first sample past the limit.

11.3 Mutants and coverage
-------------------------

Sign-off draws 30 mutants of the RTL at each level and runs the testbench on
each. At the chip level 26 of 30 are killed (run S27), and at the tile level
28 of 30 (run S19). Line and branch coverage over all runs is 99.5% and 99.1%
at the chip level and 98.8% and 98.0% at the tile level. The branches left
uncovered are the saturation of k, which only the long run reaches, and the
saturation of the tile partial, which no page reaches.

Table 14 lists the survivors. Their reasons come from the RTL, examined for
the inputs that come nearest to each: rst_n at its minimum length while the
loader or an SPI transfer is active, SPI transfers that start as rst_n is
released, lane 1 words at the legal rate with 80 ns of skew either way, a
reset in test mode with core_clk stopped, and loads that differ between
tiles. No legal input reaches any of them. All four tiles take their index
from the aligner, so no input can give them different indices. Table 13
covers some of these inputs in simulation (rst_n swept over receive and
transmit words with an SPI write as it ends, 80 ns of skew). A stopped
core_clk was not simulated, because the bench keeps core_clk running.

.. table:: Table 14. Surviving mutants

   =======  ============================================  ===================================================
   Level    Mutation                                      Reason no legal input shows it
   =======  ============================================  ===================================================
   chip     Tile append (u_tile2) and clear (u_tile1)     Without its reset the register loads the loader's
            registers lose their reset                    output, which the same core reset clears, on the
                                                          first core_clk edge of the reset, and the release
                                                          takes two edges. A request kept through a test
                                                          mode reset with core_clk stopped names page 0,
                                                          the active page after a reset, so the tile refuses
                                                          it and the idle loader ignores the answer
   chip     Aligner lane 1 write slot with searching      Differs only for a lane 1 word that arrives in the
            stuck at 1                                    cycle of a tick. A tick follows the later lane's
                                                          word by one cycle, and a lane 0 word more than 14
                                                          cycles after lane 1's is a slip, so this would be
                                                          the second lane 1 word within 15 core cycles
                                                          (107 ns) against 28 (200 ns) at the pin rate
   chip     Test enable stuck at 1 on the clock gate of   The entry then follows the lane's hold register,
            aligner lane 1, entry 0                       which takes the next word about 25 core cycles
                                                          after the word in the entry arrived. While paired
                                                          an entry is popped within 15 cycles of its word,
                                                          and a lane reset, which clears the hold register,
                                                          restarts pairing and discards the entry
   chip     Second stage of the SPI request synchronizer  The stage loads the first stage, which the reset
            loses its reset                               clears, on the first core_clk edge of rst_n, and
                                                          rst_n spans at least 35 edges. A difference needs
                                                          core_clk stopped through the reset, outside the
                                                          func mode, and an SPI read in flight when it
                                                          starts again. The stray request itself is a
                                                          read of ID, because the hold register is cleared
   chip     Bit 2 of lane 1's low C2 product of slope     Changes no output (Release 2.0). The high half is
            x k inverted on load (tile 0)                 added shifted left by 8, so bits 7:0 of the sum
                                                          are the low product's own bits, and the C3 term
                                                          takes bits 25:10. Proved for bits 0 to 7 by
                                                          scripts/mutant_proof/slope_term.sh
   tile     Partial saturation threshold lowered to       A product is at most 2^27 in magnitude, so a link
            0x7FFF7F                                      fed by all 52 taps of a page gives at most
                                                          6,815,744, below both thresholds, and no lane
                                                          accumulator wraps (26 x 2^27 < 2^32)
   tile     Partial index bit 8 stuck at 0 in every tile  The tiles agree with each other, and a word is
                                                          lost only when two successive combined indices
                                                          differ in bit 8 alone. That needs 255 successive
                                                          samples lost to overrun, and so receive words
                                                          above the pin rate for as long, since a sample
                                                          takes at most 27 of its 28 core cycles
   =======  ============================================  ===================================================

For Release 1.1 the function checks ran on the patched sources on 26
December 2026 (sign-off run build/signoff/clip_function: bench, mutants and
coverage). At the chip level 26 of 30 mutants are killed, as in run S27, and
19 of 20 in control logic, after one proved equivalent was drawn again. Line
and branch coverage over all runs is 99.35% and 98.80%. The five survivors
are the chip rows of Table 14 (the tile append and clear registers, the
aligner's searching condition, the clock gate's test enable and the SPI
request synchronizer), for the reasons given there, and none of the 50
mutants lies in the clip logic. The branches that the 1.1 runs do not reach
are the saturation of k and of the tile partial, as in 1.0, and the
combiner's pair sum with a lower carry of two, which came with the carry
select of commit 845bf41, after run S27.

For Release 2.0, whose lane stages load under enables, the chip draw
changed by one mutant (run t25_top_function): 25 of 30 are caught, the four
chip survivors of 1.1 and a new one in the low C2 product of slope x k,
which changes no output (Table 14). Sign-off's own proof of it stops at its
fixed limit of 20 s of CPU time, so it counts as a survivor, and the item
stays open in signoff/pending with a reason starting with 'tool:', while
the project's SAT proof stands in. At the tile level 29 of 30 are caught
(run t25_tile_function).

With the aligner's tick spacing a tile can no longer overrun from the chip's
pins, and the design's own bench at the tile level catches 28 of 30 (run
S59), missing the overrun and bit 8 of the partial index. The tile's extra
bench, a tile-level bench that drives samples faster than the tile's
occupancy at its own ports, catches both, so the tile catches 30 of 30 with
it (run S61). At the chip level the rx_fast run of the extra bench catches
survivors 6 and 20 in the aligner's lane FIFOs, so the chip catches 27 of
30 (run S63), leaving survivors 2, 15 and 25. Extra benches do not count at
a release, where the design's own benches give 28 of 30 for the tile and 25
of 30 for the chip.

The clip logic was therefore also mutated by hand, in scratch copies of the
patched RTL, and each copy failed the clip run: the clearing write winning
over the clip, the Q saturation left out, each threshold compare made
inclusive, the clip taken without pair_valid, channel 0's flag taken from
channel 1, the W1C mask cut to bits 7:0, bits 15:12 reading 1, the flags
cleared by RESET.CORE, by RESET.TX or not by rst_n, and bit 3, 5 or 7 of the
STATUS write result stuck at 0. A second draw (sign-off run
build/signoff/clip_mutants_seed2, seed 2) first left the last of these and a
tile's clear refusal with its page stuck at 0 as survivors. The clip run
then gained its part that clears the clip flags and the other STATUS bits
apart, with a refused append, clear and swap, and the same draw now kills
27 of 30 and 18 of 20. Its remaining survivors lie in Release 1.0 logic and
were not examined: a tile's entry bit 34 inverted, the transmit frame
register without its reset, a tile's append page stuck at 0, and two
conditions on a tile's end-of-sample marker.

No gate-level run of Release 1.1 was made, because its netlists did not exist
yet.

11.4 RTL freeze
---------------

The RTL is frozen as it stands at commit adeb8e1, its last change. Coverage
(90% of lines and branches) runs in continuous integration from then on. A
later RTL change needs a reason from a report, a review finding or a failing
test, named in its commit message. One known weakness is frozen with it:
synthesis merges the two transmit frame launch registers (tx0_frame and
tx1_frame), so one register drives both frame pads.

Commit 845bf41 changed the RTL twice after the freeze, each with a sign-off
miss as its reason: the C9 add moved unchanged into fce_tile_partial, so
that synthesis can map it apart (run S33), and the combiner's pair sums
became a carry select, proved equal to the plain add by a SAT miter (run
S32). The chip testbench passed at both levels after the change (make
bench: 15 and 19 items).

12 Release 1.1
==============

This section records the change of Release 1.1 as it was made, as a
functional ECO on the routed Release 1.0 chip. From Release 2.0 the clip
flags are part of the RTL (the three file changes below, merged), and the
chip is laid out anew.

12.1 Change
-----------

Release 1.1 adds the output clip flags STATUS.CLIP0 to CLIP3 of the
Petzite-FCE Interface Specification, section 7.4. Release 1.0 is signed off
and frozen, so the change is made as a functional ECO on the routed 1.0 chip
database, and the tiles stay exactly as in 1.0 (GDS, LEF and Liberty). The
RTL and testbench changes were kept as patches in ``eco/clip`` (commit
5944ab8), which the build applied to a copy of the frozen files. Three chip
files change:

- fce_combiner gives one clip signal per output channel, high in a cycle in
  which pair_valid is high and the I or Q total of that channel lies outside
  the 12-bit range. It uses the compare that selects the clamp.
- fce_regfile widens STATUS to twelve bits. The clip signals are set terms
  of bits 11:8, which clear on a write of 1 like bits 7:0, and a set term
  wins over the clearing write in the same cycle.
- fce_top joins the two.

The patched RTL is synthesized with the 1.0 scripts and settings. Table 15
gives the registers whose next state differs from 1.0, found by simulating
both netlists on random values of their registers, ports and tile pins
(``flow/clip/cones.py`` at commit 5944ab8). Synthesis rebuilds much of the
unchanged logic differently, so a structural comparison marks 936 registers
as changed, where the functional one finds eight.

.. table:: Table 15. Registers changed by Release 1.1

   ===============================  =========  ==============================================
   Register                         Change     Fan-in cone
   ===============================  =========  ==============================================
   u_regfile.status[11:8]           New        Saturation of both totals of one channel,
                                               pair_valid, the STATUS write decode
   u_spi.response[11:8]             D input    Read multiplexer bits 11:8, now with STATUS
   ===============================  =========  ==============================================

12.2 ECO plan
-------------

The ECO stage (``make clip-final``) copies the fan-in cones of the Table 15
registers from the 1.1 netlist into the routed 1.0 database. Gate and net
names differ between the two netlists, so each net of a cone is first looked
for in the routed 1.0 netlist (the database's own) by its function on the
same values, half of them sparse or dense rather than uniform, and it must
read the same registers, ports and tile pins. A net found there is tapped,
from its driver or from a pin that it feeds, and the rest of the cone is
copied as new cells. Random values almost never put a total at the clamp
threshold, so the last patterns set each pair of pair_low and pair_high
registers to totals within 32 of both thresholds. A false match makes a
register differ from the RTL, which the sign-off's equivalence check proves.
The first ECO run matched on values alone and tapped a net that equals the
aligner's INDEX bit 8 except on a sample tick (its next state), and the
equivalence check failed on u_spi.response[8]. Matching on the boundaries
as well removes that candidate. On the preliminary netlists (tiles from
placement) this gave 448 new gates and 289 tapped nets. Most of the new
gates are the upper carry logic of the eight totals, which 1.0 merged into
its clamp and does not drive as a net of its own.

The stage then runs these steps, every 1.0 cell held in place:

1. The flow's fill cells are taken out. Decap cells stay.
2. The new gates and the four status flops are created, the flops as the
   scan twins (``sg13g2_sdfrbpq_1``) that the chip's scan swap uses. The D
   pins of u_spi.response[11:8] move to the new read multiplexer, and the
   1.0 gates left without a load are removed. Nets that fed them and keep
   other loads are routed again.
3. The new cells are placed in order from their inputs, each at the mean
   position of the cells that drive it, and a cell that drives a register
   at that register. Detailed placement then legalizes the new cells alone
   into free sites. The first run placed each cell at the mean of all the
   pins it joins, which strung weak gates along the 1.7 mm from the
   combiner to the register file (setup -1.476 ns at slow before repair).
4. Each new flop joins the nearest leaf of the register file's core_clk tree
   whose sinks lie within the tree's cluster diameter of 60 um and which
   drives fewer than eight of them, so no clock buffer is added. Its scan
   enable and reset come from nets with room under the same limit of eight.
5. The flops are stitched into the top scan chain that holds
   u_regfile.status[7], at the far end of its hop to the next flop, after
   any hold delay cells on that hop. The chain grows by four flops and keeps
   its scan_in and scan_out.
6. The new and tapped nets take buffers for fanout, capacitance, slew and
   wire length (400 um at most) on placement parasitics, with every other
   1.0 net held. A 1.0 cell that the resizer changes gets its master back.
   Placement parasitics read the routed 1.0 chip about 3.7 ns short of its
   extraction, so timing is not repaired on them.
7. Every net whose pins changed loses its wires and is routed again by
   incremental global and detailed routing, with antenna repair. The wires
   of every clock net that the ECO does not touch are compared before and
   after. Fill cells return, and the GDS gets its density fill and seal ring
   as in 1.0.
8. The routed result is extracted in a session of its own and read with
   the capacitance scaled as the chip's own ECO reads it (x1.12 slow, x0.88
   fast). New cells are sized and new nets buffered for setup (margin
   0.05 ns), hold is repaired on new nets and on the hop into the first new
   flop (margin 0.1 ns), and the changed nets are routed again. A second
   round does the same on the first round's extraction, after putting a
   buf_8 beside each new gate that the library has in no larger size and
   whose net spans over 150 um. The critical path runs from the pair
   registers through the 1.0 adder (7.9 ns of the 10.6 ns available at
   slow) and the copied compare across the 1.7 mm from the combiner to the
   register file. After the first round it missed setup by 0.158 ns, and
   after the second it met with 0.083 ns (run C41).
9. The final database is extracted and timed the same way, and the stage
   fails on negative slack.

The sign-off configuration of the 1.1 chip (``signoff/fce_top_clip.toml``)
compares the result with the 1.0 database: ports, pins, pin order, outline
and placement stay. Fill cells are not compared there. Its exceptions are
the 34 dead gates of step 2, named after the run that found them.

12.3 Base layers and spare cells
--------------------------------

Release 1.0 has no spare cells, so this ECO places new cells and changes the
base layers as well as the metal. A later base that must take a change of
this kind in metal alone needs two things. First, the saturation of each
output must stay a net of its own (a keep attribute on the compare), so that
a flag costs a flop and a few gates rather than a copy of the carry logic.
Second, it needs spare cells with tied inputs in groups of two scan flops
(``sg13g2_sdfrbpq_1``), two each of ``nand2``, ``nor2`` and ``inv``, one
each of ``xor2``, ``mux2``, ``a21oi`` and ``o21ai``, one ``buf_2`` and a tie
cell pair, about fifteen cells a group. Twenty-four groups would serve the
top: eight among the register file and SPI logic, eight around the
combiner, and eight spread over the aligner, receive and transmit logic,
about 360 cells in all. The gates are held by dont_touch. The flops are left
free, because a held flop stops the clock tree builder.

13 Release 2.0
==============

Release 2.0 keeps the function of Release 1.1, with the clip flags in the
RTL, and is laid out anew to take less power and to carry spare cells. The
outlines, pad ring, bond pad order, tile pins and tile orientation stay as
in 1.x, so the package and board hand-off stays valid.

13.1 Power of Release 1.1
-------------------------

Power is read by sign-off on the workload run at the typical corner. Table 16
gives the tile (run S46 on T23) and the top of the chip (run S49 on C41) by
class, written by ``scripts/power/breakdown.py`` from each run's instance
table and clock groups. The chip's 136.31 mW count each tile with its own
run's figure, four times 26.92 mW, beside the top's 28.61 mW.

.. table:: Table 16. Power of Release 1.1 by class, typical corner, workload run

   ====================  ==========  =========  =========  ========
   Class                 Tile cells  Tile (mW)  Top cells  Top (mW)
   ====================  ==========  =========  =========  ========
   Clock network         1,161       15.76      921        9.52
   Registers             2,490       8.93       2,319      3.25
   Logic                 the rest    1.95       the rest   0.67
   SRAM macros           4           0.29       none       none
   Pads                  none        none       81         15.17
   Total                             26.92                 28.61
   ====================  ==========  =========  =========  ========

The clock network is the largest share at both levels, and in both it is
built of sg13g2_buf_16 alone. The tree builder was given no buffer list and
took the largest buffer for every level, and the flow's own clock steps
used the same cell. Because the clock toggles twice a cycle, the cell's
internal power dominates: at typical a buf_16 takes about 20 uW at 140 MHz
with a 40 fF load, a buf_4 about 5 uW. Table 17 gives the tile's tree by
level, with the loads read on T23's final database and typical extraction.

.. table:: Table 17. Tile clock tree of Release 1.1 by level (T23, S46)

   ============================  =====  ========  ======  ===================
   Level                         Cells  Cell      mW      Load, fF mean / max
   ============================  =====  ========  ======  ===================
   Register leaves               254    buf_16    6.74    31 / 43
   Register inner levels         132    buf_16    4.83    79 / 250
   Delay buffers to the gates    34     buf_16    0.94    37 / 140
   Dummy loads                   216    mixed     0.83    ..
   Wall crossings                38     buf_16    0.81    84 / 203
   Gated trees                   409    buf_16    0.68    51 / 255
   Tree to the clock gates       10     buf_16    0.39    90 / 425
   Early taps                    10     buf_16    0.30    103 / 159
   Clock gates                   30     slgcp_1   0.09    19 / 36
   Trunk, SRAM taps, splits      28     mixed     0.15    ..
   ============================  =====  ========  ======  ===================

Of the tile's 2,490 registers, 1,025 sit behind the 30 clock gates that
synthesis infers and draw under 1 uW each. About 1,400 are clocked every
cycle, mostly the lanes' multiply-accumulate pipeline and the RAM read
registers, at 5 to 6 uW each, although their outputs change on only 2 to 4%
of the clock edges of the workload. The lanes' registers take 7.96 mW.

In the top's 9.52 mW of clock network, the register tree takes 6.74 mW (570
buf_16 over 157 mm of clock wire), the 50 early-tap buffers of the tree
stage 1.39 mW, the trunk and the H to the tiles 0.84 mW, dummy loads and
buffers without a load 0.34 mW, and the receive, transmit and SPI trees
1.40 mW. The six delay cells of the routed-database ECO take 0.04 mW. The
aligner (0.81 mW) and the register file (0.64 mW) are the largest register
groups and are clocked every cycle.

13.2 Savings and goals
----------------------

The goals are at most 21.5 mW for the tile and 112 mW for the chip,
counting each tile with its own run's figure. Table 18 gives each planned
saving with its estimate and where the estimate comes from.

.. table:: Table 18. Planned savings

   ========================================  ============  ===========================================
   Saving                                    Estimate      Source of the estimate
   ========================================  ============  ===========================================
   Smaller tile tree (section 13.3)          -6.8 mW       Tree stage on T23's placement, study run A,
                                                           placement estimates, workload clock activity
   Tile clock gates (section 13.5)           -6.7 mW       1.1 power of the gated flops scaled by the
                                                           workload duty of their enables
   Smaller top tree (section 13.4)           -1.5 mW       Cells swapped in the timer on C41's routing
   Spare cells (section 13.6)                +0.1 tile,    Clock pins of the spare flops
                                             +0.3 top
   ========================================  ============  ===========================================

With the tile at 21.5 mW and the pads unchanged (15.17 mW), the top's
clock, registers and logic may take 10.8 mW of the chip's 112 mW, against
13.44 mW in 1.1. The tiles are expected to come well under their goal, and
the top's own tree changes give the rest.

13.3 Tile clock tree
--------------------

The tile has about 2,500 register clock pins in a core of 982 x 1,474 um.
Liberty's fanout limit of 8 binds every level. A leaf drives eight sinks of
2.9 fF within a 60 um cluster, 35 to 45 fF with its wire, which a buf_4
drives with 88 ps of slew at slow (Table 19). Two to four leaves and their
wire, 28 fF on average and up to 220 fF on the 1,100 um branches of the
upper levels, load an inner node, which a buf_8 drives within 134 ps at
slow. The tree builder chooses per segment from buf_4 and buf_8, the root
stays a buf_16 for the two long trunks, and buffers stand at most 100 um
apart. The flow's own clock buffers (clock splits, repeaters, wall
crossings and early taps) drive single nets of at most 203 fF over 1,100 um
and use buf_8. The SRAM clock pins keep their early taps (section 9.4).

.. table:: Table 19. Buffer delay and output slew at slow, input slew 0.1 ns (ps)

   ======  ========  =========  =========  =========  =========
   Cell    Input fF  40 fF      80 fF      150 fF     250 fF
   ======  ========  =========  =========  =========  =========
   buf_2   2.6       223 / 141  312 / 264  465 / 482  682 / 793
   buf_4   3.7       206 / 88   257 / 146  336 / 252  445 / 407
   buf_8   8.6       153 / 54   177 / 83   220 / 134  277 / 210
   buf_16  17.0      141 / 40   153 / 54   175 / 80   205 / 117
   ======  ========  =========  =========  =========  =========

Run on T23's placement, this tree read 9.24 mW against 16.04 mW for 1.1's
tree measured the same way, with 27,149 um2 of tree cells against 44,687
um2, and insertion at slow 2.09 ns (median) against 1.82 ns. Its register
spread at slow stayed 0.58 ns, set by 44 registers up to 0.39 ns before the
median, which hang on inner buffers of the clock gates' trees. The tree
stage therefore gives every register clock pin that arrives more than
0.12 ns before the median a buf_2 in front of it, one for the early pins of
each net, in up to three passes. On the same placement this took the
spread from 0.580 to 0.336 ns with 56 buffers. Late subtrees still move to
earlier taps as in 1.x (0.15 ns after the median). Routing added 0.09 ns to
1.1's spread, so the target of 0.45 ns at slow on the routed tile keeps
about 0.03 ns in hand.

13.4 Chip clock tree
--------------------

The chip's tree was balanced on placement estimates that read the top's
registers 0.65 ns late and the tile pins 0.35 ns late against the routed
extraction of C36 before its ECO, so the top's registers came 0.30 ns early
against the tiles once routed. The cause is the wire capacitance of the
estimate. The clock wires take Metal4's figures from the flow's layer file,
which scales them by 1.25 for signal nets, about 0.21 fF/um, while the
routed trunk lies on Metal2 and Metal3 and extracts at 0.11 to 0.16 fF/um.
Each trunk stage sees 41 fF routed against 78 fF estimated. Resistance is
close (0.70 against 0.63 ohm/um), and buffer delay follows the load.

The chip's tree stage therefore estimates clock wires at 0.70 ohm/um and
0.135 fF/um (``TOP_CLOCK_WIRE_RES`` and ``TOP_CLOCK_WIRE_CAP``), which read
the same netlist within 0.03 ns of the extraction at slow. The fast corner
was not calibrated.

The chip-wide skew at slow in 1.1 was the tile's own register window (0.687
ns) plus 0.061 ns between tile pins. The limit of 0.60 ns at slow and fast
therefore needs the tile's spread at or below about 0.54 ns with the pins
as they are, which the tile's own target of 0.45 ns covers. The top's own
registers must fit the same window. Routed, they spanned 0.759 ns at slow
in C36 before its ECO (u_tx_fifo entries from 3.448 to 4.207 ns), and only
the ECO's delay cells closed that. The tile's timing view gives only two
clock paths, the SRAM pins' and the latest register's, so the tree stage
takes as its window the one that the routed-database ECO judges: from 0.60
ns (``TOP_ECO_SKEW``) before the latest tile register up to it, the latest
tile pin plus the view's longest clock path. It balances the top's
registers to the window's middle, moves late subtrees to earlier taps,
puts a delay cell in front of registers more than 0.20 ns early, and fails
the stage when any top register lies outside the window at slow
(``top_clock_window.rpt``). The ECO prints the clock cells that it adds, a
count that Release 2.0 holds at zero, and buffers the tile clock pins only
when they spread by more than 0.10 ns.

The register leaves, the twelve trunk stages, clock splits and early taps
use buf_8, where a leaf of eight registers within 60 um gives 0.092 ns of
register clock slew at typical; the centre, the arms and leaves of the H,
the register feed and the inner levels keep buf_16 for their nets of up to
2 mm. The tree builder places no dummy loads, and clock cells left without
a load are removed. Run on C36's placement, the changed stage passed its
window check at slow with the top's registers from 3.993 to 4.377 ns
(0.384 ns) against a window of 3.949 to 4.549 ns, with 8 early taps against
50, and read 6.27 mW for all clock trees at typical against 9.42 mW for
C36's tree measured the same way (placement estimates, each clock at its
workload activity). The early side keeps 0.044 ns at slow against a scatter
of about 0.09 ns per register between estimate and extraction.

13.5 Clock gates
----------------

The lanes' pipeline, the RAM output registers and the sample input
registers load useful data in only 3 to 15% of the workload's cycles, so
each group is written with an enable that the RTL already holds or that
costs one flop, and synthesis infers one sg13g2_slgcp_1 for each enable
(``clockgate`` in the tile's synthesis script, with the gate's test enable
on scan_en). Table 22 gives the 17 gates that Release 2.0 adds to the 30 of
1.x. Stage N of a lane loads only when the slot that enters it is a tap of
that lane. A stage is read only by the next stage's load, and the C7
products and the addend only under tap_c7, so each stage holds its 1.1
value in every cycle in which its tap flag is high, and its value in other
cycles reaches no output and no register readable over SPI. Neither RAM
macro changes DOUT without a read, so the output registers, which load in
the cycle after a read, equal their 1.1 values in every cycle.

.. table:: Table 22. Clock gates added in Release 2.0, duty in the workload run of 1.1

   ===========================  =========  ==============================  ======
   Registers                    Flops      Enable                          Duty
   ===========================  =========  ==============================  ======
   Lane L, C2                   100 each   u_issue.tap_next[L], the C2     15.3%,
                                           read without a held write       7.1%
                                           slot
   Lane L, C3                   68 each    tap[L]                          same
   Lane L, C4                   68 each    tap_c3                          same
   Lane L, C5                   58 each    tap_c4                          same
   Lane L, C6                   162 each   tap_c5                          same
   Lane L, C7 and addend        126 each   tap_c6                          same
   Coefficient RAM L output     64 each    read_done, the read one cycle   same
                                           later
   Bank B output                24 each    read_done                       11.2%
   Sample input                 40         smp_valid (tile port)           3.3%
   ===========================  =========  ==============================  ======

Synthesis then gives 47 gates with 2,442 of the 2,494 flops behind them,
against 1,062 of 2,490 in 1.1, for 604 um2 more. The 52 flops still clocked
every cycle carry the enables (tap_c3 to tap_c7, read_done), the marker
pipe, the tap counts readable over SPI, the monitor's time base and single
control bits with reset. Scaled by the duties, the newly gated flops should
save about 6.7 mW a tile of the 8.07 mW that they drew in 1.1, before the
saving in the tree below the gates.

Each enable must settle before the rising edge at its gate, whose clock pin
comes earlier than the registers by the gate's own tree. Every enable but
two comes straight from a flop (tap, tap_c3 to tap_c6, read_done). The C2
enable passes a nand2 and an and2 from the issue stage's flops, and the
sample input's enable is the port smp_valid, which arrives at 4.0 ns of the
7.142 ns period (section 9.1) and is the tightest. In scan shift every gate
passes the clock. After reset every lane enable is low, and read_done clears
at the first clock in reset, because its input is low while rst_n is. The
gated registers have no reset, as in 1.1, and keep their power-up or scan
contents until their first load, which no output or readable register sees
(four-state reset check on the RTL, with and without traffic: pass).

13.6 Spare cells
----------------

Both levels carry groups of spare cells for later metal changes. A group
holds two scan flops (sg13g2_sdfrbpq_1), two each of nand2, nor2 and inv,
one each of xor2, mux2, a21oi and o21ai and one buf_2, with their ties, 18
cells or about 260 um2. Every input is tied low except the flops' RESET_B,
which is tied high. A tie cell drives at most eight inputs, the fanout
limit of the constraints, so a group takes four tielo cells for its 28 low
inputs and one tiehi. The flops' clock pins are on core_clk, so that
the tree treats them as sinks and a later change finds them clocked. The
gates and ties are held by dont_touch; the flops are left free, because a
held flop stops the tree builder.

The spare flops stay out of the scan chains. A metal change that takes one
into use then needs no new stitching and no new scan flush; its scan input
and enable are tied low, so an unused spare holds zero. The project's scan
checks (the floorplan check and the scan flush) accept a scan flop outside
the chains only when it is named as a spare and has exactly these ties and
no load on its output.

The groups are created after global placement by ``flow/common/
spare_cells.tcl``, which finds their places by query: the cells of the
named units are sorted along the longer side of their extent and every
n-th one anchors a group, which detailed placement then legalizes beside
it. A group anchored in a fenced unit joins the fence. Table 20 lists the
groups.

.. table:: Table 20. Spare cell groups

   =====  ========  ======  ================================================
   Level  Name      Groups  Anchored among
   =====  ========  ======  ================================================
   Tile   lane0     4       Lane 0 (u_lane0)
   Tile   lane1     4       Lane 1 (g_lane1.u_lane1)
   Tile   issue     2       Issue and page logic (u_issue, u_pages)
   Tile   partial   2       Partial and monitor registers at the east edge
   Top    regfile   8       Register file and SPI (u_regfile, u_spi)
   Top    combiner  8       Combiner (u_combiner)
   Top    datapath  8       Aligner, receive and transmit logic
   =====  ========  ======  ================================================

In all, 216 cells stand in each tile and 432 in the top. Tried on T23's
detailed placement, the script placed the tile's twelve groups, detailed
placement legalized them, no tie net drove more than eight inputs, and the
floorplan check passed with the 24 spare flops. An earlier form with one
tie cell a level in each group drove 28 inputs from one tielo. On C36's
global placement that form placed 360 cells in 24 groups, 60 of them in the
fences of the SPI and the lanes.

13.7 Targets of Release 2.0
---------------------------

Table 21 gives the targets that Release 2.0 adds or changes. Every other
target is as in 1.x.

.. table:: Table 21. Targets of Release 2.0

   ======================================  =============  =================================
   Target                                  Limit          Measured by
   ======================================  =============  =================================
   Tile power, workload run, typical       21.5 mW        signoff, tile run
   Chip power, tiles by their own runs     112 mW         signoff, chip run
   Tile register spread at slow            0.45 ns        flat timing, each tile in the chip
   core_clk skew chip-wide, slow and fast  0.60 ns        flat timing
   core_clk insertion, slow and fast       6.0 ns         flat timing
   Clock cells added by the chip's ECO     none           chip ECO stage report
   ======================================  =============  =================================

Chip-wide skew runs from the core_clk pad to every core_clk register of the
tiles and the top, with the SRAM clock pins reported apart. The tile's
register spread is read in the same flat timing on each tile's registers,
whose common path from the pad cancels.

13.8 First layouts
------------------

The first 2.0 tile, T25, read 10.36 mW on the workload in sign-off's power
check (clock network 5.51 mW, registers 2.77, logic 1.79, SRAMs 0.29),
against 26.92 mW for 1.1, so the two tile savings together gave 16.6 mW
where Table 18 planned 13.5. The tree builder's delay buffers, for which it
reuses the root's buf_16, are now the largest clock part (1.86 mW). T26
then kept the flow's clock taps off buf_4 leaves. Its register spread read
0.467 ns at slow and 0.204 ns at fast on the routed tile, 0.017 ns over the
target, because routing added 0.11 ns to the 0.356 ns of the tree stage's
estimate. The first chip, C45 on T25's views, passed the tree stage's
window check with the top's registers spanning 0.417 ns. Its ECO added one
clock cell, a buf_8 at the transmit divider, which sits on the tx_ref pad's
net. Run records T25 and C45 give the figures.
