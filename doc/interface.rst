..
   ===========================================================================
   interface.rst : Petzite-FCE pins, registers and formats
   ===========================================================================

===================================
Petzite-FCE Interface Specification
===================================

1 Overview
==========

Petzite-FCE takes four complex input channels at 5 MS/s over two
source-synchronous receive lanes, convolves each with four time-varying
channel responses, and sends four complex output channels over two transmit
lanes. A host loads the channel responses and reads status through an SPI
port. This document gives everything that is seen at the pins and registers.
The internal pipeline is described in the Petzite-FCE Design Specification.

All times are at the package pins. A sample period is 200 ns, which is
exactly 28 periods of core_clk.

2 Chip Pins
===========

2.1 Pin list
------------

Table 1 lists the 57 signal pins. Every pin is an IHP SG13G2 I/O cell;
outputs use the 30 mA output cell.

.. table:: Table 1. Signal pins

   ===============  =====  =========  ====================================================
   Pin              Dir    Edge       Function
   ===============  =====  =========  ====================================================
   core_clk         in     west       Core clock, 140 MHz (southmost west slot)
   rst_n            in     south      Chip reset, active low, asynchronous assert
   rx0_clk          in     west       Receive lane 0 clock, 30 MHz, DDR
   rx0_frame        in     west       Receive lane 0 frame, high during beat 0
   rx0_data[3:0]    in     west       Receive lane 0 data nibble
   rx1_clk          in     west       Receive lane 1 clock
   rx1_frame        in     west       Receive lane 1 frame
   rx1_data[3:0]    in     west       Receive lane 1 data nibble
   tx_ref           in     east       Transmit reference clock, 60 MHz
   tx0_clk          out    east       Transmit lane 0 forwarded clock, tx_ref / 2
   tx0_frame        out    east       Transmit lane 0 frame, high during beat 0
   tx0_data[3:0]    out    east       Transmit lane 0 data nibble
   tx1_clk          out    east       Transmit lane 1 forwarded clock
   tx1_frame        out    east       Transmit lane 1 frame
   tx1_data[3:0]    out    east       Transmit lane 1 data nibble
   spi_sclk         in     north      SPI clock, up to 10 MHz, mode 0
   spi_cs_n         in     north      SPI chip select, active low
   spi_mosi         in     north      SPI data in
   spi_miso         out    north      SPI data out, driven low outside read data
   scan_en          in     north      Scan shift enable, low in functional mode
   test_mode        in     north      Test mode, low in functional mode
   scan_in[11:0]    in     north      Scan chain inputs
   scan_out[11:0]   out    north      Scan chain outputs
   ===============  =====  =========  ====================================================

Supply pads for the core (VDD, VSS) and the I/O ring (IOVDD, IOVSS) are spread
over all four sides.

2.2 Pin timing
--------------

Table 2 gives the windows at the pins. The transmit windows hold into a load
of 8 pF.

.. table:: Table 2. Pin timing

   ==========================  ===============================================================
   Interface                   Requirement
   ==========================  ===============================================================
   rxN_data, rxN_frame         Valid from 3.0 ns before to 3.0 ns after each rxN_clk edge
   txN_data, txN_frame         Valid from 3.5 ns before to 3.5 ns after each txN_clk edge
   spi_mosi, spi_cs_n          Valid from 10 ns before to 10 ns after each spi_sclk rise
   spi_miso                    Valid no later than 40 ns after each spi_sclk fall
   rx lane skew                A sample's words on the two lanes at most 80 ns apart
   ==========================  ===============================================================

3 Data Formats
==============

3.1 Samples and words
---------------------

A sample is 24 bits, {I[11:0], Q[11:0]}, both parts in two's complement.
A lane word is 48 bits and carries one sample of two channels: bits 47:24
hold channel 2N and bits 23:0 hold channel 2N+1 on lane N.

3.2 Tap entry
-------------

A tap entry is 64 bits. Table 3 gives its fields. Signed fields are in two's
complement.

.. table:: Table 3. Tap entry

   =======  =========  ======  ================================================
   Bits     Field      Type    Meaning
   =======  =========  ======  ================================================
   63       valid      flag    0: the tap adds zero but still occupies its slot
   62:54    offset     uns.    Delay in samples, 0 to 511
   53:52    link       uns.    Output channel that the tap feeds
   51:36    base_i     signed  Base gain, I part, 2 integer and 14 fraction bits
   35:20    base_q     signed  Base gain, Q part
   19:10    slope_i    signed  Gain change per sample, in units of 2^-24
   9:0      slope_q    signed  Gain change per sample, Q part
   =======  =========  ======  ================================================

3.3 Arithmetic
--------------

Every result is exact. Right shifts are arithmetic (towards minus infinity).
sat(n, v) clamps v to the n-bit two's complement range. Tile t processes input
channel t. For each sample the tile computes, for each tap of the active page:

1. k is the number of samples since the page swap took effect, 0 for the
   sample at the swap index, saturating at 65535. After a reset k starts at 0
   with the first sample. A sample that the tile drops (OVERRUN) is not
   written to its delay line and counts neither for offset nor for k.
2. gain_i = sat(16, base_i + ((slope_i * k) >> 10)), and gain_q alike.
3. x is the input sample of channel t that arrived ``offset`` samples before
   the current one (offset 0 is the current sample). x is zero when fewer than
   offset + 1 samples have arrived since the tile's reset, because the delay
   line holds no defined data there. x is also zero when valid is 0.
4. p_i = x_i * gain_i - x_q * gain_q and p_q = x_i * gain_q + x_q * gain_i
   (29 bits).
5. Each MAC lane sums the products of its taps for each link into a 33-bit
   accumulator that wraps modulo 2^33. Lane L holds the taps whose offset has
   parity L.
6. The tile partial for link j is
   sat(24, (acc0[j] + acc1[j] + 512) >> 10), for I and Q, where the sum of the
   two lane accumulators is taken with 34 bits. A link that no tap feeds has a
   partial of zero.

The output sample of channel j is
sat(12, (P0[j] + P1[j] + P2[j] + P3[j] + 8) >> 4) for I and Q, where Pt[j] is
the partial of tile t for link j. A single tap with gain 1.0 (base 16384,
slope 0) therefore passes its input sample to the output unchanged.

4 Receive Lanes
===============

Each receive lane is double data rate and center-aligned. A word takes 12
beats, one on each edge of rxN_clk. Beat 0 is the beat captured on a rising
edge while rxN_frame is high, and rxN_frame is low in beats 1 to 11. Beat b
carries word bits [47-4b : 44-4b] on rxN_data[3:0], so beat 0 carries I[11:8]
of channel 2N. rxN_frame is sampled on rising edges only. Between words rxN_frame is low and
rxN_data is ignored.

A rising edge with rxN_frame high always starts a new word. A word that was
still incomplete is then discarded. No word is delivered before the first
frame after a reset of the lane.

The two lanes are asynchronous to each other and to core_clk. The chip pairs
the words of the two lanes into samples as described in section 6.

5 Transmit Lanes
================

Each transmit lane has the same format as a receive lane. txN_clk is tx_ref
divided by two. Data and frame change midway between txN_clk edges, on the
falling edges of tx_ref, and beat 0 is centred on a rising edge of txN_clk.
Lane 0 carries output channels 0 and 1, and lane 1 carries channels 2 and 3.
Both lanes start every word on the same txN_clk edge.

Output words pass through an eight-entry FIFO from core_clk to tx_ref. The
lanes start their first word within two tx_ref periods of the FIFO holding
four words, at the next divider phase that puts beat 0 on a rising edge, so
the latency from a sample tick to beat 0 at the pins is the same after every
start to within 35 ns, plus one core_clk cycle for each tap above eight in the
busiest lane of the four tiles (at most 18 cycles, 129 ns), and stays fixed
for as long as the stream lasts. A gap
in the input stream that does not empty the FIFO shortens the latency by the
length of the gap until the next restart. A lane that has
no word at a word boundary sets TX_EMPTY, sends frame and data low for that
word, and starts again when the FIFO next holds four words. A word that finds
the FIFO full is dropped and sets TX_FULL. TX_EMPTY is set only when a
running stream finds the FIFO empty, never during the first fill after a
reset nor when a reset stops the stream. While the tx domain is in reset, txN_clk, txN_frame and txN_data are
low. After a tx reset, combiner words are discarded without TX_FULL until
both sides of the FIFO have left reset, and after a core reset written while
tx_ref runs until the FIFO's flush ends (section 9.2). A clipped sample among
them still sets its clip flag (section 7.4). With tx_ref stopped, combiner
words that find the FIFO full set TX_FULL, also after a core reset.

6 Sample Alignment
==================

The receive words of both lanes are paired into samples on core_clk. Each
enabled lane feeds a two-word FIFO. A sample tick takes one word from each
enabled lane in the same cycle and hands the four channel samples, with one
sample index, to the four tiles. A disabled lane supplies zeros. With both
lanes disabled there are no ticks and no output words. The sample
index counts ticks modulo 65536, and the first tick after a reset of the core
data path has index 0.

Pairing restarts after a reset of either lane or of the core data path, after
a slip, and after any change of CTRL.RX_EN. Until it restarts, both FIFOs are
empty and words are discarded. Pairing then starts with the first two words,
one from each enabled lane, that arrive within 14 core_clk cycles (half a
sample) of each other. With one lane enabled it starts with that lane's first
word. The lane skew limit of 80 ns in Table 2 keeps this choice unambiguous.

While the lanes are paired, a lane holds at most one word between ticks. A
word that arrives while its lane's FIFO already holds one therefore means that
the other lane has missed a sample (a pause, a lost word or drift beyond the
skew limit). It sets the lane's SLIP bit and restarts pairing, which empties
both FIFOs. The word that shows the slip is discarded with the others.

Sample ticks are at least 27 core_clk cycles apart, and a tick that falls due
earlier waits in the FIFOs. This holds after a change of CTRL.RX_EN, whose
first tick can otherwise follow the last one by 11 cycles, so no index is lost
and the tiles' partials of each index meet at the combiner. Every received
word gets a tick up to one word in 27 core_clk cycles (5.185 MS/s, a receive
clock of 31.1 MHz). A faster stream sets SLIPn whenever a word finds its FIFO
still holding the previous one, and pairing restarts. The words lost there get
no index, and every index still gives an output word. A pause of the leading lane shows the other way: a word that finds
the other lane's word waiting for longer than 14 core_clk cycles also restarts
pairing, and sets the SLIP bit of the lane that kept sending. Words of
different samples are therefore never paired.

7 SPI Port
==========

7.1 Transfers
-------------

The SPI port is mode 0: spi_mosi is sampled on rising edges of spi_sclk, and
spi_miso changes on falling edges. Bits are sent MSB first. A transfer starts
with spi_cs_n falling and holds one access. spi_sclk is low while spi_cs_n is
high, and spi_cs_n changes only while spi_sclk is low. The first spi_sclk edge
after spi_cs_n falls is a rise, at least 10 ns later, and no spi_sclk fall
comes within one period of a spi_cs_n edge. Table 4 gives the two commands.

.. table:: Table 4. SPI transfers

   ========  ==========================================================  ======
   Command   Bytes on spi_mosi                                           Clocks
   ========  ==========================================================  ======
   0x02      command, address, data[15:8], data[7:0]                     32
   0x03      command, address, turnaround, then 16 clocks of read data   40
   ========  ==========================================================  ======

A write takes effect within 100 ns of the 32nd rising edge of spi_sclk. A read request is
made on the 16th rising edge. The register is sampled by the core within
100 ns, and its value leaves on spi_miso from the falling edge after the 24th
rising edge, MSB first. spi_miso is low at all other times. Any other command
does nothing. Clocks after the last one of an access are ignored until
spi_cs_n rises. A transfer that ends before its 32nd (write) or 16th (read)
rising edge does nothing. spi_cs_n must stay high for at least 50 ns between
transfers.

7.2 Register map
----------------

Table 5 lists the registers of both releases. All registers are 16 bits
wide. Unmapped addresses read as zero, and writes to them or to read-only
registers are ignored. Fields not listed read as zero. The Release column
gives the first release with each field. Release 1.0 has the same map except
STATUS, whose bits 11:8 read as zero and ignore writes there.

.. table:: Table 5. Registers

   =======  ===========  ====  ======  =======  ==================================================
   Address  Name         Type  Reset   Release  Fields
   =======  ===========  ====  ======  =======  ==================================================
   0x00     ID           RO    0xFCE4  1.0      Chip identifier
   0x01     CTRL         RW    0x0000  1.0      [0] RX0_EN, [1] RX1_EN
   0x02     RESET        W1P   0x0000  1.0      [0] CORE, [1] RX0, [2] RX1, [3] TX. Reads give
                                                the soft resets whose 32-cycle pulse is
                                                still running
   0x03     STATUS       W1C   0x0000  1.0      [0] SLIP0, [1] SLIP1, [2] OVERRUN, [3] TX_EMPTY,
                                                [4] TX_FULL, [5] APPEND_REFUSED,
                                                [6] CLEAR_REFUSED, [7] SWAP_REFUSED
                                       1.1      [8] CLIP0, [9] CLIP1, [10] CLIP2, [11] CLIP3
   0x04     INDEX        RO    0xFFFF  1.0      Index of the last sample handed to the tiles
   0x05     SWAP         RW    0x0000  1.0      Write: arm the page swap at this sample index.
                                                Read: the last target accepted
   0x06     PAGE         RO    0x0000  1.0      [0] ACTIVE page of tile 0, [1] ARMED, set while
                                                any tile has a swap armed
   0x07     MONITOR      W1P   0x0000  1.0      [0] CLEAR: clears every tile's monitor.
                                                Reads as zero
   0x08     ENTRY_SEL    RW    0x0000  1.0      [1:0] TILE, [2] PAGE
   0x09     ENTRY0       RW    0x0000  1.0      Tap entry bits 15:0
   0x0A     ENTRY1       RW    0x0000  1.0      Tap entry bits 31:16
   0x0B     ENTRY2       RW    0x0000  1.0      Tap entry bits 47:32
   0x0C     ENTRY3       RW    0x0000  1.0      Tap entry bits 63:48. A write appends the entry
   0x0D     CLEAR        W1P   0x0000  1.0      Any write clears page ENTRY_SEL.PAGE of tile
                                                ENTRY_SEL.TILE. Reads as zero
   0x10+4t  CYCLES_t     RO    0x0000  1.0      Tile t: largest sample occupancy since
                                                MONITOR.CLEAR or RESET.CORE
   0x11+4t  LATENCY_t    RO    0x0000  1.0      Tile t: largest write-to-partial latency since
                                                MONITOR.CLEAR or RESET.CORE
   0x12+4t  TILE_t       RO    0x0000  1.0      Tile t: [0] OVERRUN, [1] ACTIVE, [2] ARMED,
                                                [8:4] lane 0 taps and [14:10] lane 1 taps of
                                                page ENTRY_SEL.PAGE
   =======  ===========  ====  ======  =======  ==================================================

W1P bits start an action when written with 1 and read as described. W1C bits
are set by hardware and cleared by writing 1. Tile t's OVERRUN bit is cleared
by MONITOR.CLEAR, and STATUS.OVERRUN is set whenever any tile sets its own.

7.3 Channel responses
---------------------

Each tile holds two pages of taps, and one of them is active. A page holds up
to 26 taps of each offset parity, 52 in all. With LANES = 1 the one lane takes
taps of either offset parity, at most 26 a page, and cfg_count1 reads zero. The host writes an entry to
ENTRY0 to ENTRY3, and the write of ENTRY3 appends it to page ENTRY_SEL.PAGE of
tile ENTRY_SEL.TILE, after the taps already there. CLEAR empties a page. The
taps of a page are applied in the order in which they were appended, and the
order does not change any result.

A write of SWAP arms a page swap at the given sample index. Every tile applies
it to the sample with that index, so all sixteen links change on one sample,
and k restarts at 0. A tile applies an armed swap as it starts the target's
slot stream, in the cycle after the end-of-sample slot of the sample before
the target, which can be before the target arrives. cfg_armed, mon_page, PAGE
and TILE_t change then. After a reset the active page is 0 and both pages are
empty, so every output is zero.

7.4 Output clip flags
---------------------

From Release 1.1 each output channel has a sticky clip flag, STATUS.CLIPj for
channel j. CLIPj is set when the combiner computes a sample of channel j whose
I or Q value is clamped by sat(12, ...) of section 3.3, that is, when
(P0[j] + P1[j] + P2[j] + P3[j] + 8) >> 4 is above 2047 or below -2048. It is
set in the core_clk cycle in which the sample is completed, one cycle before
the sample is offered to the transmit FIFO, so a sample that the FIFO drops
(TX_FULL) or discards during a reset of its sides still sets the flag.

A flag stays set until the host writes 1 to it, so it tells that at least
one sample of the channel clipped since the flag was last cleared. A clip in
the same core_clk cycle as the clearing write, or later, keeps the flag set.
A clip that comes after a read that found the flag set, and before the write
that clears it, is merged into that flag and leaves no trace of its own.
rst_n clears the flags with the other STATUS bits. RESET.CORE, RESET.RX0,
RESET.RX1 and RESET.TX leave them as they are. RESET.CORE takes effect in
the second core_clk cycle after the cycle in which its write acts, which is
the cycle in which a clearing write of STATUS sent in its place would act. A
sample that the combiner completes before that cycle sets its flag, and none
completed from that cycle to the end of the reset sets one.

The register file takes a clip in every core_clk cycle in which it is out of
reset, the first one included. rst_n resets both the register file and the
combiner, and the combiner completes no sample until one has passed through
the tiles, so no flag is set in the first cycles after rst_n or RESET.CORE
ends. After RESET.RX0, RESET.RX1 or RESET.TX a sample that the combiner
completes in the first cycle sets its flag as in any other cycle.

8 Requests That Meet
====================

Table 6 gives the outcome wherever two requests can meet on one address or
resource. A refused request changes nothing except its STATUS bit.

.. table:: Table 6. Outcomes of meeting requests

   =============================================  ========================================================
   Case                                           Outcome
   =============================================  ========================================================
   Append to the active page                      Refused, APPEND_REFUSED
   Append while a swap is armed                   Refused, APPEND_REFUSED, until the swap has taken effect
   Append of a 27th tap of one parity             Refused, APPEND_REFUSED
   CLEAR of the active page, or while armed       Refused, CLEAR_REFUSED
   SWAP target less than 2 or more than 32767     Refused, SWAP_REFUSED. The distance is
   samples after INDEX (modulo 65536)             (target - INDEX) mod 65536
   SWAP while a swap is armed                     Refused, SWAP_REFUSED
   Append, CLEAR or SWAP during a core reset      Refused with its STATUS bit
   Page write against a running page              The running page is never written, so samples are not
                                                  disturbed, and reads are never delayed
   Sample arrives while the tile is still busy    Held in a one-entry buffer. A sample that finds the
                                                  buffer full is dropped and sets OVERRUN, and no
                                                  output word is sent for its index. With ticks at
                                                  least 27 cycles apart and at most 27 cycles a
                                                  sample, this does not occur in the chip. A tile that
                                                  drops the target sample of an armed swap stays
                                                  armed and applies the swap when that index next
                                                  comes round, 65536 samples later. RESET.CORE
                                                  clears it
   SPI read during a register update              The read returns the value before or after the update;
                                                  either is correct, and no mixed value is returned
   Write of a W1C bit while hardware sets it      The bit stays set
   Clip in the cycle of the write that clears     The flag stays set (Release 1.1)
   its CLIP flag
   Clip in the first core_clk cycle after a       Cannot come after rst_n or RESET.CORE, whose
   reset ends                                     reset holds the combiner. After RESET.RXn or
                                                  RESET.TX it sets its flag (Release 1.1)
   Second word waiting in a receive FIFO          SLIPn set, both FIFOs emptied, pairing restarts
   Tick due less than 27 cycles after the last    Held in the receive FIFOs until 27 cycles have passed
   Transmit FIFO full                             Newest word dropped, TX_FULL set
   Transmit FIFO empty at a word boundary         Idle word sent, TX_EMPTY set, restart at four words
   SPI transfer cut short by spi_cs_n             No effect
   Soft reset during traffic                      See section 9
   =============================================  ========================================================

9 Resets
========

9.1 Reset sources
-----------------

The chip has four reset domains below rst_n: the core data path, receive
lane 0, receive lane 1 and the transmit lanes. The register file and the SPI
port are reset by rst_n alone, and spi_cs_n high resets only the SPI bit
counter and shift register. Table 7 gives what each reset clears.

.. table:: Table 7. Reset domains

   ==============  ==============================================================================
   Reset           Effect
   ==============  ==============================================================================
   rst_n           Everything, including the register file, both pages of every tile and the
                   SPI port
   RESET.CORE      Sample aligner (both FIFOs, pairing, INDEX to 0xFFFF), all tiles (both pages
                   emptied, active page 0, swap disarmed, k and delay line history cleared,
                   monitors cleared) and combiner. The transmit FIFO is flushed, and the word
                   in flight finishes. Written while tx_ref runs: with tx_ref stopped, words
                   that find the FIFO full set TX_FULL, and one queued word can follow the
                   word in flight when tx_ref runs again (section 9.2)
   RESET.RX0/RX1   The lane's deserializer, and the pairing of both lanes restarts
   RESET.TX        Divider, serializers and both sides of the transmit FIFO
   ==============  ==============================================================================

Registers CTRL, SWAP, ENTRY_SEL and ENTRY0 to ENTRY3 and the bits of STATUS
keep their values through soft resets.

9.2 Reset lengths
-----------------

rst_n must be held low for at least 250 ns. A soft reset lasts exactly 32
core_clk cycles from the write that starts it, and each domain leaves reset
two cycles of its own clock after its reset request ends. A receive or
transmit domain whose clock is stopped stays in reset until the clock runs.
No port accepts a transfer while the logic behind it is in reset. A word that
a receive lane was assembling when its reset began is never delivered. A tx
reset cuts the transmit word in flight: txN_clk, txN_frame and txN_data fall
at once, so the receiver sees an incomplete word, which it must discard. A
core reset lets the word in flight finish and flushes the transmit FIFO at
tx_ref edges, so the lanes send idle words from the next word boundary and
start again at four words, without TX_EMPTY. RESET.CORE is written while
tx_ref runs. With tx_ref stopped, the flush acts only once tx_ref runs
again. Until the write side has seen it, combiner words that find the FIFO
full are dropped and set TX_FULL, also after the core has left reset, and
when tx_ref runs again one queued word, from before the reset if the FIFO
held one, can follow the word in flight before the idle words.

10 Tile Interface
=================

The tile fce_tile is hardened once and placed four times. Its ports all lie on
one long edge. Every input feeds a register at the tile edge, and every output
comes from a register. All ports are on core_clk. Table 8 lists them.

.. table:: Table 8. fce_tile ports

   ==================  =====  =====  ==========================================================
   Port                Dir    Bits   Function
   ==================  =====  =====  ==========================================================
   core_clk            in     1      Core clock
   rst_n               in     1      Core data path reset, deasserted synchronously by the top
   smp_valid           in     1      One-cycle strobe of a new sample
   smp_data            in     24     Sample {I, Q}
   smp_index           in     16     Sample index
   cfg_append          in     1      One-cycle request: append cfg_entry to page cfg_page
   cfg_clear           in     1      One-cycle request: clear page cfg_page
   cfg_page            in     1      Page of an append or clear, and of cfg_count0/1
   cfg_entry           in     64     Tap entry
   cfg_arm             in     1      One-cycle request: arm the swap at cfg_target
   cfg_target          in     16     Swap index
   cfg_done            out    1      One-cycle answer to each append or clear
   cfg_refused         out    1      With cfg_done: the request was refused
   cfg_armed           out    1      Swap armed and not yet applied
   cfg_count0          out    5      Lane 0 taps in page cfg_page
   cfg_count1          out    5      Lane 1 taps in page cfg_page, zero with LANES = 1
   part_valid          out    1      A partial has been produced since reset
   part_data           out    192    Link j: I at [48j+47:48j+24], Q at [48j+23:48j]
   part_index          out    16     Sample index of part_data
   mon_clear           in     1      One-cycle request: clear the monitor
   mon_cycles          out    6      Largest sample occupancy since clear
   mon_latency         out    6      Largest write-to-partial latency since clear
   mon_overrun         out    1      Sticky overrun, cleared by mon_clear
   mon_page            out    1      Active page
   scan_en             in     1      Scan shift enable
   test_mode           in     1      Test mode
   scan_in             in     2      Scan chain inputs
   scan_out            out    2      Scan chain outputs, low until the chains are stitched
   ==================  =====  =====  ==========================================================

The tile holds its partial at its edge until it produces the next one. The top
never sends a request before the tile has answered the previous one.

smp_valid may come in any cycle. A sample waits in the buffer until its write
slot takes it, in the cycle after it arrives at an idle tile and, after the
tile's reset, not before the first write slot reaches C3 (three cycles after
the reset ends). A sample that arrives while the buffer holds one that its
write slot has not taken is dropped. cfg_arm must come before the sample
ahead of the target, which the top's distance rule of at least two gives,
because the tile applies the swap as it starts the target's slot stream
(section 7.3).
