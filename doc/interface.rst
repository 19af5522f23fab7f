===================================
Dulnain-SFR interface specification
===================================

Dulnain-SFR is a two-port SpaceFibre routing switch. Port A and port B each bond two lanes,
and each lane is connected to an external serializer through a 5-bit double-data-rate symbol
interface at 50 MHz with a forwarded clock. Frames received on a port are checked and
acknowledged, put back in link order, routed by virtual channel (VC) into an output queue,
striped over the two lanes of the output port, and held for replay until the far end
acknowledges them. An SPI slave holds the route table, the lane enables, the timers, the error
counters and the interrupt. The units and budgets behind this interface are described in the
Dulnain-SFR specification.

Lanes are named a0 and a1 (port A) and b0 and b1 (port B). Where a register holds one bit per
lane, the lanes are numbered 0 to 3 in that order, and where it holds one bit per port, port A
is 0 and port B is 1. A lane cycle is one period of the lane clocks (20 ns) and a core cycle is
one period of ``core_clk`` (8.47 ns). Lane and link sequence numbers are 8 bits wide and are
compared modulo 256. A number x lies in the range [a, b] when (x - a) mod 256 is at most
(b - a) mod 256.


Pads
====

The chip has 76 pads for an 80-lead package with 20 leads a side. The ring holds 20 pads on
the west and east sides, 19 on the south side and 17 on the north side, with a corner cell
(``sg13g2_Corner``) at each corner and IO fillers between the pads. Port A uses the west side
and the west end of the south side, and port B is its mirror image on the east. Pads are
numbered from the south on the west and east sides, and from the west on the south and north
sides. The core clock pad is the first pad east of the southwest corner.

===== === ========= ====== =================== ====================================
Side  No. Pad       Dir.   Pad cell            Function
===== === ========= ====== =================== ====================================
west  1   a0_txd[0] out    sg13g2_IOPadOut16mA lane a0 transmit data, scan out 0
west  2   a0_txd[1] out    sg13g2_IOPadOut16mA lane a0 transmit data
west  3   a0_txd[2] out    sg13g2_IOPadOut16mA lane a0 transmit data
west  4   a0_txd[3] out    sg13g2_IOPadOut16mA lane a0 transmit data
west  5   a0_txd[4] out    sg13g2_IOPadOut16mA lane a0 transmit data
west  6   a_txclk   out    sg13g2_IOPadOut16mA port A forwarded clock
west  7   a1_txd[0] out    sg13g2_IOPadOut16mA lane a1 transmit data, scan out 1
west  8   a1_txd[1] out    sg13g2_IOPadOut16mA lane a1 transmit data
west  9   a1_txd[2] out    sg13g2_IOPadOut16mA lane a1 transmit data
west  10  a1_txd[3] out    sg13g2_IOPadOut16mA lane a1 transmit data
west  11  a1_txd[4] out    sg13g2_IOPadOut16mA lane a1 transmit data
west  12  IOVDD     supply sg13g2_IOPadIOVdd   pad ring supply
west  13  IOVSS     supply sg13g2_IOPadIOVss   pad ring ground
west  14  a1_rxd[0] in     sg13g2_IOPadIn      lane a1 receive data, scan in 1
west  15  a1_rxd[1] in     sg13g2_IOPadIn      lane a1 receive data
west  16  a1_rxd[2] in     sg13g2_IOPadIn      lane a1 receive data
west  17  a1_rxclk  in     sg13g2_IOPadIn      lane a1 receive clock
west  18  a1_rxd[3] in     sg13g2_IOPadIn      lane a1 receive data
west  19  a1_rxd[4] in     sg13g2_IOPadIn      lane a1 receive data
west  20  a1_los    in     sg13g2_IOPadIn      lane a1 loss of signal
south 1   core_clk  in     sg13g2_IOPadIn      core clock, scan clock in shift mode
south 2   a0_rxd[0] in     sg13g2_IOPadIn      lane a0 receive data, scan in 0
south 3   a0_rxd[1] in     sg13g2_IOPadIn      lane a0 receive data
south 4   a0_rxd[2] in     sg13g2_IOPadIn      lane a0 receive data
south 5   a0_rxclk  in     sg13g2_IOPadIn      lane a0 receive clock
south 6   a0_rxd[3] in     sg13g2_IOPadIn      lane a0 receive data
south 7   a0_rxd[4] in     sg13g2_IOPadIn      lane a0 receive data
south 8   a0_los    in     sg13g2_IOPadIn      lane a0 loss of signal
south 9   VDD       supply sg13g2_IOPadVdd     core supply
south 10  VSS       supply sg13g2_IOPadVss     core ground
south 11  IOVDD     supply sg13g2_IOPadIOVdd   pad ring supply
south 12  IOVSS     supply sg13g2_IOPadIOVss   pad ring ground
south 13  b0_los    in     sg13g2_IOPadIn      lane b0 loss of signal
south 14  b0_rxd[4] in     sg13g2_IOPadIn      lane b0 receive data
south 15  b0_rxd[3] in     sg13g2_IOPadIn      lane b0 receive data
south 16  b0_rxclk  in     sg13g2_IOPadIn      lane b0 receive clock
south 17  b0_rxd[2] in     sg13g2_IOPadIn      lane b0 receive data
south 18  b0_rxd[1] in     sg13g2_IOPadIn      lane b0 receive data
south 19  b0_rxd[0] in     sg13g2_IOPadIn      lane b0 receive data, scan in 2
east  1   b0_txd[0] out    sg13g2_IOPadOut16mA lane b0 transmit data, scan out 2
east  2   b0_txd[1] out    sg13g2_IOPadOut16mA lane b0 transmit data
east  3   b0_txd[2] out    sg13g2_IOPadOut16mA lane b0 transmit data
east  4   b0_txd[3] out    sg13g2_IOPadOut16mA lane b0 transmit data
east  5   b0_txd[4] out    sg13g2_IOPadOut16mA lane b0 transmit data
east  6   b_txclk   out    sg13g2_IOPadOut16mA port B forwarded clock
east  7   b1_txd[0] out    sg13g2_IOPadOut16mA lane b1 transmit data, scan out 3
east  8   b1_txd[1] out    sg13g2_IOPadOut16mA lane b1 transmit data
east  9   b1_txd[2] out    sg13g2_IOPadOut16mA lane b1 transmit data
east  10  b1_txd[3] out    sg13g2_IOPadOut16mA lane b1 transmit data
east  11  b1_txd[4] out    sg13g2_IOPadOut16mA lane b1 transmit data
east  12  IOVDD     supply sg13g2_IOPadIOVdd   pad ring supply
east  13  IOVSS     supply sg13g2_IOPadIOVss   pad ring ground
east  14  b1_rxd[0] in     sg13g2_IOPadIn      lane b1 receive data, scan in 3
east  15  b1_rxd[1] in     sg13g2_IOPadIn      lane b1 receive data
east  16  b1_rxd[2] in     sg13g2_IOPadIn      lane b1 receive data
east  17  b1_rxclk  in     sg13g2_IOPadIn      lane b1 receive clock
east  18  b1_rxd[3] in     sg13g2_IOPadIn      lane b1 receive data
east  19  b1_rxd[4] in     sg13g2_IOPadIn      lane b1 receive data
east  20  b1_los    in     sg13g2_IOPadIn      lane b1 loss of signal
north 1   VDD       supply sg13g2_IOPadVdd     core supply
north 2   VSS       supply sg13g2_IOPadVss     core ground
north 3   ref_clk   in     sg13g2_IOPadIn      lane reference clock
north 4   rst_n     in     sg13g2_IOPadIn      chip reset, active low
north 5   test_mode in     sg13g2_IOPadIn      test mode
north 6   scan_en   in     sg13g2_IOPadIn      scan enable
north 7   VDD       supply sg13g2_IOPadVdd     core supply
north 8   VSS       supply sg13g2_IOPadVss     core ground
north 9   spi_sclk  in     sg13g2_IOPadIn      SPI clock
north 10  spi_cs_n  in     sg13g2_IOPadIn      SPI chip select, active low
north 11  spi_mosi  in     sg13g2_IOPadIn      SPI data in
north 12  spi_miso  out    sg13g2_IOPadOut16mA SPI data out
north 13  irq       out    sg13g2_IOPadOut16mA interrupt, active high
north 14  VDD       supply sg13g2_IOPadVdd     core supply
north 15  VSS       supply sg13g2_IOPadVss     core ground
north 16  IOVDD     supply sg13g2_IOPadIOVdd   pad ring supply
north 17  IOVSS     supply sg13g2_IOPadIOVss   pad ring ground
===== === ========= ====== =================== ====================================

Each supply pad type appears four times. The core pads (``VDD``, ``VSS``) stand in three pairs
on the north side and one pair on the south side, and the pad ring pads (``IOVDD``, ``IOVSS``)
in one pair on each side.


Clocks and board timing
=======================

Clocks
------

All clocks are asynchronous to one another. Inside the chip, ``ref_clk`` is divided by two
for each port. The transmit clock of the port (``tx_clk_a``, ``tx_clk_b``) is taken from the
rising edge of ``ref_clk``, and the forwarded clock (``fwd_clk_a`` on ``a_txclk``,
``fwd_clk_b`` on ``b_txclk``) from the falling edge, so the forwarded clock rises a quarter
period (5 ns) after the transmit clock.

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 40

   * - Pad
     - Frequency
     - Duty cycle
     - Notes
   * - ``core_clk``
     - 75 MHz to 118 MHz (13.3 ns to 8.47 ns)
     - 45 % to 55 %
     - Core logic and the SRAM ports on the core side. 25 MHz scan clock in shift mode.
       The lower limit comes from the receive crossing. A received word is held for four
       lane cycles (80 ns), and the core takes it within five core cycles plus the path
       delay of the crossing.
   * - ``ref_clk``
     - 100 MHz (10 ns)
     - 45 % to 55 %
     - Source of both transmit clocks and both forwarded clocks.
   * - ``a0_rxclk`` to ``b1_rxclk``
     - 50 MHz (20 ns), within 100 ppm
     - 45 % to 55 %
     - From the far serializer of each lane. A stopped receive clock is allowed while
       that lane's ``los`` pin is high.
   * - ``spi_sclk``
     - 10 MHz at most
     - 45 % to 55 %
     - SPI mode 0. Low when idle.

Receive data
------------

Each lane samples ``rxd[4:0]`` on both edges of its ``rxclk``. At the pads, ``rxd`` must be
valid from 3.0 ns before to 3.0 ns after each ``rxclk`` edge. The five bits sampled at one
edge are taken as the next five bits of a serial stream, with ``rxd[0]`` the earliest, and the
sample at a rising edge comes before the sample at the following falling edge. The far
serializer does not keep symbol alignment, so a 10-bit symbol may start at any of the ten bit
positions of a cycle.

Transmit data
-------------

Each lane drives ``txd[4:0]`` from the transmit clock of its port, and the port drives its
forwarded clock on ``a_txclk`` or ``b_txclk``. One 10-bit symbol code c[9:0] is sent per lane
cycle. The serializer takes c[4:0] at the rising edge of the forwarded clock and c[9:5] at its
falling edge, and ``txd[k]`` carries c[k] and c[k+5]. The data change midway between forwarded
clock edges.

With up to 10 pF on each ``txd`` and ``x_txclk`` pin, each ``txd`` bit is valid at the pads
from at least 2.5 ns before to at least 1.5 ns after each edge of the forwarded clock. This
gives the serializer its 2.0 ns setup and 1.0 ns hold with up to 0.5 ns of skew on the board.

SPI
---

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Parameter
     - Min.
     - Max.
   * - ``spi_sclk`` period
     - 100 ns
     -
   * - ``spi_mosi`` change after ``spi_sclk`` falling
     - 0 ns
     - 20 ns
   * - ``spi_cs_n`` falling to the first ``spi_sclk`` rising edge
     - 50 ns
     -
   * - Last ``spi_sclk`` rising edge to ``spi_cs_n`` rising
     - 50 ns
     -
   * - ``spi_cs_n`` high between transfers
     - 100 ns
     -
   * - ``spi_miso`` valid after ``spi_sclk`` falling, 10 pF load
     -
     - 30 ns

``spi_sclk`` must be low whenever ``spi_cs_n`` changes.

Scan shift
----------

In shift mode the scan clock enters on ``core_clk`` at 25 MHz (40 ns). Scan inputs change from
0 ns to 10 ns after a rising edge of the scan clock at the pads. Each scan output is valid at
the pads at least 10 ns before the next rising edge, with 10 pF load, and changes only after
the rising edge that launches the next bit.

Static and asynchronous pins
----------------------------

``rst_n`` and the four ``los`` pins are asynchronous. Their minimum pulse widths are given
under Resets. ``test_mode`` and ``scan_en`` must be held low in functional operation. While
``scan_en`` is high the core reads every lane data input as low, and every scan flop takes its
scan input instead of its functional data, whatever ``test_mode`` is, so the chip's state is
lost. Apply a chip reset after ``scan_en`` has been high. ``irq`` is a level output with no
timing relation to any board clock.


Symbols and words
=================

Symbols are coded in standard 8b/10b (IEEE 802.3 clause 36 tables). Bit a of a symbol is c[0]
and the bits are sent in the order a b c d e i f g h j. The running disparity of each
transmitter starts negative after reset.

A word is four symbols and is sent in four lane cycles, symbol 0 first. A data word w carries
w[7:0] in symbol 0, w[15:8] in symbol 1, w[23:16] in symbol 2 and w[31:24] in symbol 3. A
control word carries a K symbol in symbol 0 and three data bytes b1, b2 and b3 in symbols 1
to 3. A K symbol never appears in symbols 1 to 3.

Control words
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 30 28 16

   * - Word
     - Symbol 0
     - b1
     - b2
     - b3
   * - IDLE
     - K28.5 (0xBC)
     - 0xB5
     - 0xB5
     - 0xB5
   * - INIT
     - K28.1 (0x3C)
     - {start_num[3:0], ack_num[3:0]}
     - {ack_valid, running, link_reset, 5'b0}
     - CRC-8
   * - SDF
     - K27.7 (0xFB)
     - {6'b0, vc[1:0]}
     - link sequence
     - lane sequence
   * - EDF
     - K29.7 (0xFD)
     - payload length in words (1 to 64)
     - CRC-16[7:0]
     - CRC-16[15:8]
   * - ACK
     - K28.3 (0x7C)
     - lane sequence
     - 0x00
     - CRC-8
   * - NACK
     - K28.4 (0x9C)
     - expected lane sequence
     - 0x00
     - CRC-8
   * - FCT
     - K28.6 (0xDC)
     - release point (link sequence)
     - {6'b0, empty, link_reset}
     - CRC-8

A receiver ignores the five low bits of INIT b2.

CRCs
----

CRC-8 uses the polynomial x^8 + x^2 + x + 1 (0x07) with initial value 0x00, no reflection and
no final XOR, and is computed MSB first over three bytes: the K value as a byte, b1 and b2.
Its check value over the ASCII string "123456789" is 0xF4.

CRC-16 uses the CCITT polynomial x^16 + x^12 + x^5 + 1 (0x1021) with initial value 0xFFFF, no
reflection and no final XOR, MSB first (CRC-16/CCITT-FALSE). Its check value over
"123456789" is 0x29B1. It covers SDF b1, b2 and b3, the payload bytes in word order (byte 0 of
each word first) and EDF b1.

The following words can be used to check an implementation. Bytes are listed in symbol
order.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Word or frame
     - Bytes
   * - ACK(0x05)
     - K28.3, 0x05, 0x00, 0xDC
   * - NACK(0x05)
     - K28.4, 0x05, 0x00, 0x12
   * - FCT(0x20), link_reset 0
     - K28.6, 0x20, 0x00, 0x7B
   * - FCT(0x20), link_reset 1
     - K28.6, 0x20, 0x01, 0x7C
   * - FCT(0x20), empty 1, link_reset 0
     - K28.6, 0x20, 0x02, 0x75
   * - INIT, start_num 1, ack_num 0, ack_valid 0, running 0, link_reset 1
     - K28.1, 0x10, 0x20, 0xAC
   * - Frame on VC 1, link sequence 0x10, lane sequence 0x03, payload words 0x04030201
       and 0x08070605
     - SDF K27.7, 0x01, 0x10, 0x03, then 0x01 to 0x08, then EDF K29.7, 0x02, 0x6D, 0xF1

Frames
------

A data frame is an SDF, 1 to 64 payload words and an EDF. INIT, ACK, NACK and FCT may stand
between any two words of a frame, and they are not covered by its CRC. IDLE is never sent
inside a frame.

A received frame is bad when any of its symbols has a code or disparity error, its CRC-16 is
wrong, the EDF length differs from the number of payload words received, the payload passes 64
words without an EDF, or an SDF or IDLE arrives inside it. A received control word with a code
error, a disparity error, a bad CRC-8 or an unknown K code is dropped and counted as an ignored
control word.

A word whose first symbol has a code error, or decodes as data with a disparity error, is taken
as a data word. Inside a frame it makes the frame bad, and outside a frame it is dropped and
counted as an ignored control word. An INIT, ACK, NACK or FCT with an error in b1 to b3 between
the words of a frame is dropped and counted, and the frame stays good. An SDF or IDLE inside a
frame makes the frame bad, also with an error in b1 to b3, and is not counted. A word cut short
by a K symbol makes an open frame bad. Payload words and intact EDF words with no frame open
are dropped without a count.

Alignment
---------

The receiver searches the bit stream at all ten offsets for a comma (0011111 or 1100000 in bits
a to g, which only K28.1 and K28.5 carry here). It takes its symbol boundary from the first
comma after its reset, and it moves the boundary whenever a comma appears at another offset.
Symbols before the first comma are ignored and are not counted as errors. The receiver takes
its running disparity from the first comma after its reset. Each K symbol starts
a word. A K symbol that arrives in place of symbol 1, 2 or 3 cuts the word short, and the cut
word counts as a code error.


Lane start
==========

Each lane has the states START, RUN and DISABLED, and a 4-bit start number that is 0 after
chip reset and is incremented on every entry into START. A lane in START whose bit in CONTROL
is clear moves to DISABLED, and a lane in DISABLED moves to START when its bit is set.

In START and DISABLED the transmitter repeats the sequence INIT, IDLE, IDLE, IDLE, beginning
with INIT. INIT carries the lane's start number, ack_num (the start number last received from
the far end), ack_valid, running = 0, and link_reset equal to the link-reset flag of the port.
ack_valid is 1 once a good INIT has been received in the current START, and it is always 0 in
DISABLED.

A lane in START records the start number and the link_reset bit of each good INIT it
receives, and the latest INIT replaces the values of an earlier one. It enters RUN when, in
the current START, it has received at least one INIT and has received an INIT with
ack_valid = 1 and ack_num equal to its own start number.

A lane in RUN treats a received INIT as follows:

* ack_valid = 0, an ack_num different from its own start number, or a start_num different from
  the recorded one takes the lane back to START.
* ack_valid = 1 with matching numbers and running = 0 is answered by one INIT with running = 1,
  ack_valid = 1 and ack_num equal to the recorded far start number.
* ack_valid = 1 with matching numbers and running = 1 is ignored.

A lane in RUN returns to START on loss of signal (its ``los`` pin high), on a code-error
burst, and when the other lane of its port performs a link reset. The error level of a lane in
RUN rises by 4 for every received symbol with a code or disparity error and falls by 1, down
to 0, for each good symbol. It is cleared on entry to RUN, and the lane returns to START when
it reaches 16. Loss of signal holds only the receive side of the lane in reset, so the
transmitter keeps sending the START sequence.

On entry to RUN both directions restart lane sequence numbers at 0. The receiver expects 0,
and the transmitter sends again all frames still held in its replay buffer, oldest first,
renumbered from 0, before any new frame. A lane start clears no credit and no link state.
While a lane is not in RUN, it ignores received SDF, payload, EDF, ACK, NACK and FCT words and
sends nothing but the START sequence.

Start after chip reset
----------------------

Chip reset puts every lane in START with start number 0. CONTROL resets to 0, so each lane
moves to DISABLED at the first ``core_clk`` rising edge after the core domain leaves reset.
That cycle in START cannot be seen at the pins, because the lane has received nothing and
holds no frame. The lane then stays in DISABLED until you set its bit in CONTROL. Meanwhile:

* Its transmitter sends the START sequence (INIT, IDLE, IDLE, IDLE) from the time given in
  section Resets, and the forwarded clocks run. Each INIT has start number 0, ack_num 0,
  ack_valid 0, running 0 and link_reset 1, which gives the bytes K28.1, 0x00, 0x20, 0xFB.
* Its receive side is held in reset, so ``rxd`` and ``rxclk`` are ignored, the far end's INIT
  words are not recorded and LANE_ERR counts nothing.
* ``dist`` gives it no frame, and the far end stays in START, because it never receives an INIT
  with ack_valid = 1.
* STATUS[3:0] reads 0 and no IRQ_STATUS bit is set. The hold limit discards nothing, because
  nothing is held.
* The link-reset flag of each port stays set, since no lane of the port can enter RUN.

A pulse on ``los`` or an SPI reset changes none of this.

Setting a lane's bit in CONTROL moves the lane from DISABLED to START in the core cycle after
the write takes effect (section SPI protocol). Its start number goes to 1, so its next INIT
carries K28.1, 0x10, 0x20, 0xAC, and the lane starts as described above. A lane whose bit
stays clear stays in DISABLED. If the link-reset flag of its port is cleared by the other lane
meanwhile, its INIT carries link_reset 0 from then on.

Start the chip as follows:

#. Release ``rst_n`` after at least 20 ns low. The transmitters send INIT with ack_valid 0,
   and no lane starts.
#. Write ROUTE, and TIMERS and IRQ_ENABLE where your system needs other values.
#. Write CONTROL with the enables of the lanes in use, for example 0x0000000F for all four.
   Each enabled lane enters START and starts once the far end answers.

Every chip reset clears CONTROL again, so repeat the start after each one.

Lane disable
------------

When you clear a lane's bit in CONTROL, ``dist`` gives that lane no new frame. A frame that
``dist`` is already writing into the lane's replay buffer is completed and sent. A lane in RUN
stays in RUN until all frames held in its replay buffer has been acknowledged. A lane that is
not in RUN, or that leaves RUN while it drains, discards its held frames at once. The lane then
enters DISABLED, holds its receive side in reset and sends the START sequence with
ack_valid = 0. Setting the bit again moves the lane to START.

Hold limit
----------

A lane that has been out of RUN for longer than the hold limit (TIMERS.hold) discards the
frames held in its replay buffer and sets its held-frames-discarded interrupt bit. The time
out of RUN is measured from the lane's last exit from RUN. Nothing is reported when the buffer
was already empty.


Link start and link reset
=========================

Each port has a link-reset flag, which chip reset sets and which both lanes of the port send
as the link_reset bit of their INIT words. The flag is cleared when a lane of the port in RUN
receives a word that the far end sends only in RUN: ACK, NACK, FCT, SDF, EDF, or INIT with
running = 1. Entry of the port's own lane into RUN does not clear it, because the far end may
not have acted on the flag at that point. While the flag is set, ``dist`` gives no frame to
either lane of the port. Each lane sends an FCT when it enters RUN (see FCT), so the flag of
the far end is cleared even when no frames flow towards it.

When a lane enters RUN and the latest good INIT of its current START had link_reset = 1, the
port performs a link reset, whatever the state of its other lane:

* The frames held by both lanes are discarded, and each lane that held frames sets its
  held-frames-discarded interrupt bit.
* ``dist`` restarts its link sequence at 0 and clears its far release point and the
  outstanding word counts of both lanes.
* ``reseq`` clears its window and both lane FIFOs and restarts its release point at 0. A frame
  copy to the router in progress still finishes.
* If the other lane was in RUN when the requesting lane entered RUN, it is sent back to START.
  A lane that enters RUN in the same core cycle or later stays in RUN.
* The port sets its link-reset interrupt bit.

The lane that asked for the link reset, and a lane that enters RUN after it with
link_reset = 1, send no frame until the discard has finished. Frames waiting in the VC queues
are kept.

The port performs one link reset per request of the far end. After a link reset it ignores
link_reset = 1 until one of its lanes receives a good INIT with link_reset = 0, or, in RUN, an
SDF or an FCT whose link_reset bit is 0. Until then the far end may still send INIT words with
link_reset = 1 on its other lane, and these must not reset the link a second time. An SDF
shows that the far end has cleared its flag, because it sends no frame while the flag is set.
The FCT carries the far end's flag in b2, and the FCT refresh (see FCT) makes sure that the
port re-arms even when no frames flow, so a second chip reset of the far end is also seen.

Loss of signal on one or both lanes, or a restart of both lanes without a chip reset, keeps the
link sequence numbers, the window, the reorder buffer and the replay contents. A chip reset at
one end loses the frames that were in flight between the two ends, and the counters of the
other end show the loss.


Replay
======

Each lane keeps each frame it sends in its 256-word replay buffer until the far end
acknowledges it. Each frame takes its payload length plus one word there. The transmitter
stamps a frame with the next lane sequence number when it first sends it, or when it sends it
again after a lane start, and computes the CRC-16 while sending. A frame counts as sent once its
SDF has been sent.

* ACK(n) frees all outstanding frames up to and including n. It is valid only if n lies in
  [oldest unacknowledged, last sent].
* NACK(e) frees the frames before e and sends e again with all frames after it. It is valid
  only if e lies in [oldest unacknowledged, last sent + 1].
* An ACK or NACK outside these ranges is ignored and counted as an ignored control word.

Last sent is the highest lane sequence number sent since the lane entered RUN. A resend does not
lower it, so an ACK or NACK that names a frame the resend has not reached yet is valid.

While no frame is outstanding, the ACK range is empty, so every ACK is ignored and counted. The
NACK range then holds only last sent + 1. NACK(last sent + 1) is accepted without a resend.
Every other valid NACK(e) starts a resend from e, and a resend that is running continues from e.

An ACK or NACK that arrives during a resend can free frames that the resend has not sent again.
These frames are skipped, and the resend continues with the oldest unacknowledged frame or ends
when none is left. A frame that is being sent when it is freed is finished. A freed frame that is
sent again stays acknowledged, so the far end treats the copy as a duplicate, and an ACK that
names it later lies outside the ACK range.

The replay timer runs while a frame whose EDF has been sent is unacknowledged. It restarts at
each valid ACK or NACK and whenever a resend starts. During a resend the timer runs from the EDF
of the oldest unacknowledged frame sent again. When it expires, the oldest unacknowledged
frame is sent again with all frames after it. A frame that is being sent when a NACK arrives or
the timer expires is finished first. If both happen at once, one resend takes place, from the
NACK's number, and one retransmission is counted. A NACK taken while a resend waits is counted
as well.

The receiver of a lane in RUN handles an SDF with lane sequence s as follows, where e is the
expected number:

* s = e starts a frame. At a good EDF the receiver requests ACK(s), sets e to s + 1 and passes
  the frame to ``reseq`` as good.
* A bad frame requests one NACK(e). The receiver then discards frames silently until a good
  frame numbered e has been received, and no further NACK is requested until then.
* (e - s) mod 256 from 1 to 128 is a duplicate. It is discarded and ACK(e - 1) is requested.
* (s - e) mod 256 from 1 to 127 is a gap. It is discarded and NACK(e) is requested.

While a NACK is outstanding, duplicates and gaps are discarded without an answer. A NACK
requested for a gap is outstanding in the same way. A lane holds one ACK or NACK request, and a
newer request replaces one that has not been sent. Frames that the receiver discards never reach
``reseq``.


ACK latency
===========

After a frame that the receiver accepts as good, an ACK or NACK that frees it must leave the
transmit pads of the same lane within 15 lane cycles (300 ns). This is measured at the pads
from the ``rxclk`` edge that samples the last bit (j) of the frame's EDF b3 to the edge of the
forwarded clock that samples the last bit of the answering word's b3. The limit holds at any
phase between the receive clock and the transmit clock and whatever the transmitter is sending.
It does not apply when the lane leaves RUN in between.


Word order at the transmitter
=============================

At each word boundary a lane in RUN sends the first of the following that is waiting:

1. ACK or NACK.
2. The INIT reply.
3. FCT.
4. The next word of the frame being sent, or the SDF of the next frame to send again or of a
   new frame.
5. IDLE, outside a frame.

A frame is never interrupted by IDLE. A resend and a new frame both wait for the end of the
frame being sent.


Credit, window and resequencing
===============================

Credit
------

The receiving ``reseq`` of a port owns 256 words of its reorder buffer per lane (a FIFO per
lane) and a window of ``RESEQ_WINDOW`` link sequence numbers that starts at its release point
R, the next link sequence number to release. ``RESEQ_WINDOW`` may lie between 16 and 64, and
the chip is built with 64. The choice is explained in the Dulnain-SFR specification, section
Sizing parameter.

The far-end ``dist`` keeps its next link sequence number N, the last valid R it received
(R_far), and the lane and payload length of each frame in [R_far, N). The outstanding words
of a lane are the sum of payload length plus one over its charged frames in [R_far, N). ``dist``
sends frame N on lane L only if (N - R_far) mod 256 is less than ``RESEQ_WINDOW`` and the
outstanding words of lane L plus the frame's length plus one are at most 256. Each frame is
charged when it is sent. When R_far advances, the charged frames that it passes leave the
outstanding counts. A lane start clears none of this.

Frames lost by a hold-limit discard or by a chip reset of the far end that this end does not
take as a link reset stay charged, because the far end may already hold them committed when
only their ACK was lost. The far end skips a missing number only when a later frame is
committed behind it (see Release), so lost frames with nothing committed behind them would
keep their words and their link numbers for ever. The FCT therefore also carries an empty bit,
which is 1 when both lane FIFOs of the sending ``reseq`` hold no word, that is, no committed
frame and no open frame.

``dist`` rewinds when it takes a good FCT whose empty bit is 1, and neither lane of the port
has held a frame in its replay buffer, nor ``dist`` written one, in that core cycle and the 511
before it. A rewind sets R_far and N to the FCT's R and clears the outstanding words of
both lanes, whatever the value of R, and nothing is counted. The next frame then carries the
link sequence number that the far end waits for. A link reset restarts the count of quiet
cycles. A change of the empty bit alone does not bring an FCT forward, so a rewind comes at
most 512 core cycles plus one FCT refresh (256 word slots, 20.48 us) after the last frame left
the replay buffers.

A frame that waits in ``dist`` is written to a lane as soon as the lane can take it, for
example at its entry to RUN, before the far end's first FCT has arrived. No rewind is then
possible, and the far end skips the lost numbers ahead of that frame once it is committed, as
section Release describes.

A rewind is safe for these reasons:

* A frame leaves the replay buffer only when it is acknowledged or discarded. With every
  replay buffer empty, no frame of this end is on its way, and every frame that was
  acknowledged has been committed at the far end.
* The 512 core cycles (4.34 us at 118 MHz) exceed the time from the ACK of a frame to its
  commit in the far ``reseq``, plus the age of an FCT when it reaches ``dist``. An FCT taken
  after them therefore shows the far end after every frame of this end has arrived.
* A far end that is empty holds none of the frames in [R_far, N), and none of them can arrive
  any more, so their link numbers can be used again.

A far end whose router waits for room in a full VC region keeps the frame at its R, so its
FCTs carry an empty bit of 0 and ``dist`` waits for R_far to move, however long that takes.
The rule rests neither on the far end's skip timeout nor on how long its router waits, and it
holds for any number of discards. After a chip reset of the far end that this end does not
take as a link reset, it brings N into line with the far end's R = 0 once the frames in flight
are gone. A far end that sends an empty bit of 0 in every FCT keeps the credit rule, but frames
lost with nothing committed behind them then hold the credit and the window until a link
reset.

One case breaks the credit rule. A frame that R_far has passed but whose ACK has not arrived
stays in its replay buffer uncharged. If the far end then has a chip reset that this end does
not take as a link reset, a lane start sends the frame again, the far end's new window can
accept it, and the far lane FIFO can hold more than 256 words. This needs a second chip reset
of the far end before this end has re-armed, which the FCT refresh brings about within about
256 word slots (20.48 us) of the link start (see Link start and link reset); every other chip
reset of the far end is taken as a link reset, which clears the replay buffers.

FCT
---

An FCT carries R in b1, and the empty bit and the link-reset flag in b2. It is idempotent, so
a lost FCT costs nothing. ``dist`` accepts a good FCT from either lane of its port in RUN. An
FCT that causes a rewind (see Credit) is taken as it is. Otherwise ``dist`` compares it with
its own state, where d = (R - R_far) mod 256:

* If d is at most (N - R_far) mod 256, R_far takes the value R.
* If d is 128 or more, the value is older than R_far. This happens in error-free traffic when
  an FCT is overtaken by a newer one on the other lane, and the value is ignored without a
  count.
* Otherwise the value lies ahead of the frames sent. It is ignored and counted as an ignored
  FCT.

Each lane sends an FCT at the first word boundary after it enters RUN. After that it sends
one when R differs from the value in its last FCT and at least 64 of its word slots have
passed since that FCT, and in any case when 256 word slots have passed since it. Word slots
are counted only while the lane is in RUN. On an idle link the refresh at 256 slots repeats
the FCT sent on entry to RUN, so a lost FCT cannot leave the link-reset flag of the far end
set.

The FCT sent on entry to RUN carries R as it stands a few core cycles after the entry, when the
lane passes the entry to its transmitter. After a link reset, a lane sends no FCT before
``reseq`` has cleared. The FCT on entry to RUN of the lane that asked for the link reset, and
of a lane that enters RUN with it or later, therefore carries R = 0 unless ``reseq`` has
released a frame since. Every FCT takes R and the empty bit from the same core cycle.

Resequencing
------------

Each lane carries its frames in increasing link sequence order. The window slots are indexed
by their offset from R, so any window size works across the 8-bit wrap. A slot is marked
present when a frame with its number has been committed. Each lane has at most one open frame
in ``reseq``. Its link sequence number and the FIFO address of its header word are kept per
lane, not in the window slot. For an SDF with link sequence S on lane L, ``reseq`` acts as
follows:

* If (S - R) mod 256 is at least ``RESEQ_WINDOW``, or the slot of S is already present, the
  frame is dropped before it is written and counted as a dropped frame.
* Otherwise its header and payload are written into the FIFO of lane L, and the frame becomes
  the open frame of lane L. The slot is not marked.
* At a good EDF the frame is committed (its slot marked present) only if S is still in the
  window and the slot is not present. Otherwise the FIFO write pointer is restored and the
  frame is counted as dropped. When the same number is open on both lanes, the first good EDF
  therefore wins and the later frame is rolled back.
* At a bad EDF the FIFO write pointer is restored without a count, because the lane has
  already counted the bad frame.

A lane that leaves RUN with a frame open (on an error burst, a restarting INIT, loss of
signal, a disable or a link reset of the other lane) closes the frame towards ``reseq`` as
bad, so the FIFO write pointer of that lane is restored without a count. ``reseq`` ignores any
payload or EDF word of that lane until its next SDF.

Release
-------

If the slot of R is present, the frame at the head of the FIFO of that slot's lane is offered
to the router. Once it has been copied or discarded, R advances. If the slot of R is not
present while a later slot is present, and this lasts longer than the skip timeout
(TIMERS.skip), R advances past the missing number. The skip is counted and sets the port's
frame-skipped interrupt bit. A frame that arrives later with that number is dropped by the
window check.


Striping
========

``dist`` takes whole frames from its port's VC queue, round robin over the four VCs that hold
a complete frame, starting with VC 0 after reset. ``dist`` picks the next VC as soon as one
holds a complete frame, and waits with that frame until a lane can take it. It stamps each
frame with link sequence N and writes it into the replay buffer of one lane. A lane can take a
frame when it is in RUN and enabled, the link-reset flag of the port is clear, the credit rules
above allow it, and its replay buffer has room for the payload length plus one word. While both
lanes can take the frame, ``dist`` alternates between them, starting with lane 0 after reset.
Otherwise it uses the lane that can, or waits.


Routing and queues
==================

When ``reseq`` releases a frame that arrived on port p with VC v, the router looks up
route[p][v] in ROUTE. The entry is {enable, out_port, out_vc[1:0]}. With enable = 1 the frame's
payload is copied into VC out_vc of the queue of port out_port, which may be the input port
itself. With enable = 0 the frame is discarded and counted as a route discard. On the output
port the frame gets a new link sequence number from ``dist`` and a new lane sequence number from
its lane, and its SDF carries out_vc.

Each output VC has a 64-word region in its port's queue and a four-entry length FIFO. A frame
is copied only when the region has room for all its payload words and the length FIFO has a
free entry. Otherwise the input port waits, and the frames behind it wait too, whatever their
VC (head-of-line blocking). A route table with a loop can deadlock, so you must not set one
up.

One copy engine serves both input ports. It alternates between the ports that have a released
frame that it can copy or discard, frame by frame, starting with port A after reset. Frames
are never interleaved in a VC region.


SPI protocol
============

The SPI slave works in mode 0. ``spi_mosi`` is sampled on the rising edge of ``spi_sclk`` and
``spi_miso`` changes on the falling edge. A transfer starts when ``spi_cs_n`` falls and ends
when it rises. The first byte is the command, MSB first: bit 7 is 1 for a write and 0 for a
read, and bits 6:0 are the register address.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``spi_sclk`` rising edges
     - Write
     - Read
   * - 1 to 8
     - Command byte on ``spi_mosi``
     - Command byte on ``spi_mosi``
   * - 9 to 16
     - Data bits 31 to 24 on ``spi_mosi``
     - Turnaround, ``spi_miso`` low
   * - 17 to 40
     - Data bits 23 to 0 on ``spi_mosi``
     - Data bits 31 to 8 on ``spi_miso``
   * - 41 to 48
     - Ignored
     - Data bits 7 to 0 on ``spi_miso``

A write takes effect in the core within 5 core cycles after the 40th rising edge. A transfer
that ends before the 40th rising edge writes nothing. A write that has reached the 40th edge is
carried out even if ``spi_cs_n`` rises at once. For a read, the register value is taken in the
core at a core clock edge between the 8th rising edge and the 16th falling edge, and the first
data bit is driven after the 16th falling edge. ``spi_miso`` is low while ``spi_cs_n`` is high
and outside the read data. Further clocks are ignored. A transfer accesses one register.

As an example, writing 0x0000000E to CONTROL sends the bytes 0x81, 0x00, 0x00, 0x00 and 0x0E.


Registers
=========

All registers are 32 bits wide. Unlisted addresses and unlisted bits read 0 and ignore
writes.

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 16 38

   * - Address
     - Name
     - Access
     - Reset value
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x53465202
     - Chip identifier
   * - 0x01
     - CONTROL
     - RW
     - 0x00000000
     - [3:0] lane enable (a0, a1, b0, b1)
   * - 0x02
     - ROUTE
     - RW
     - 0xBA98FEDC
     - route[p][v] at bits 4(4p + v) + 3 to 4(4p + v)
   * - 0x03
     - TIMERS
     - RW
     - 0x00044020
     - [7:0] replay, [15:8] skip, [23:16] hold
   * - 0x04
     - STATUS
     - RO
     - [7:4] from the pins
     - [3:0] lane in RUN, [7:4] ``los`` pins
   * - 0x05
     - IRQ_STATUS
     - W1C
     - 0x00000000
     - [15:0] events, see below
   * - 0x06
     - IRQ_ENABLE
     - RW
     - 0x00000000
     - [15:0] enables for the IRQ_STATUS bits
   * - 0x08 to 0x0B
     - LANE_ERR a0, a1, b0, b1
     - RO, any write clears
     - 0x00000000
     - Lane error counters
   * - 0x0C to 0x0D
     - PORT_ERR A, B
     - RO, any write clears
     - 0x00000000
     - Port error counters

STATUS[7:4] shows the ``los`` pins after a two-flop synchronizer into the core clock, so its
reset value depends on the pins. The ID value reads as "SFR" in ASCII followed by version 2.

Route table
-----------

Each ROUTE entry is 4 bits: bit 3 is enable, bit 2 the output port (0 = A, 1 = B) and bits
1:0 the output VC. The reset value 0xBA98FEDC sends VC v of port A to VC v of port B and VC v
of port B to VC v of port A. A new table applies to each frame whose copy starts after the
write has taken effect. A copy in progress keeps the entry read at its start.

Timers
------

Each TIMERS field counts units. A field value of 0 counts as 1.

.. list-table::
   :header-rows: 1
   :widths: 16 34 20 30

   * - Field
     - Unit
     - Reset value
     - Reset time
   * - replay
     - 16 lane cycles (320 ns)
     - 32
     - 10.24 us
   * - skip
     - 256 core cycles (2.17 us)
     - 64
     - 138.8 us
   * - hold
     - 256 lane cycles (5.12 us)
     - 4
     - 20.48 us

The replay and skip timers expire exactly n units after they start when set to n. The hold
limit counts ticks of a free-running prescaler, so it expires between n - 1 and n units after
the lane leaves RUN. A new value applies from the next comparison, so a value lowered below
the time already counted ends the wait within one unit.

Error counters
--------------

Each counter is 8 bits wide and stops at 255. Any write to a counter register clears all
four of its counters, whatever the data.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Bits
     - LANE_ERR counter
     - Counts
   * - [7:0]
     - bad frames
     - Bad frames received in RUN, whether or not a NACK was sent for them
   * - [15:8]
     - retransmissions
     - NACKs that call for a resend, and replay timeouts, counted when the NACK is taken or the
       timer expires, even if no resend follows
   * - [23:16]
     - ignored control words
     - Control words dropped for a code, disparity, CRC-8 or K code error, and ACK or NACK
       words outside their valid range
   * - [31:24]
     - lane restarts
     - Exits from RUN, for any reason

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Bits
     - PORT_ERR counter
     - Counts
   * - [7:0]
     - skipped frames
     - Link sequence numbers skipped by ``reseq`` of the port
   * - [15:8]
     - route discards
     - Frames that arrived on the port and met a disabled route entry
   * - [23:16]
     - dropped frames
     - Frames dropped by ``reseq`` of the port (window, slot present, late commit)
   * - [31:24]
     - ignored FCT
     - FCT values ahead of the frames sent, ignored by ``dist`` of the port

``reseq`` handles the words of its two lanes one at a time, so each dropped frame is counted.

Interrupt
---------

IRQ_STATUS bits are set by events and cleared by writing 1 to them. ``irq`` is high while any
bit is set in both IRQ_STATUS and IRQ_ENABLE, and it follows a change of either register
within 2 core cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Event
   * - [3:0]
     - Lane left RUN (a0, a1, b0, b1)
   * - [7:4]
     - Lane entered RUN
   * - [9:8]
     - Link reset (A, B)
   * - [11:10]
     - Frame skipped (A, B)
   * - [15:12]
     - Held frames discarded by a lane disable, the hold limit or a link reset (a0, a1, b0, b1)


Resets
======

All resets are asserted asynchronously. Chip reset is released in each clock domain after two
rising edges of that domain's clock, except in the SPI slave, which leaves reset when
``spi_cs_n`` falls after it has been high with ``rst_n`` high, and the lane receive reset after
two rising edges of the lane's ``rxclk``. The derivation of the minimum lengths is given in the Dulnain-SFR
specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 18 12 28 28

   * - Reset
     - Asserted by
     - Minimum length
     - Effect
     - Refused meanwhile
   * - Chip reset
     - ``rst_n`` low
     - 20 ns
     - All registers to their reset values, all lanes to START with start number 0 and then to
       DISABLED (section Start after chip reset), link-reset flags set, all frames in the chip
       lost
     - All lane inputs are ignored, ``txd`` and ``x_txclk`` are low, SPI clocks are ignored,
       ``spi_miso`` and ``irq`` are low
   * - Lane receive reset
     - ``los`` high, or the lane in DISABLED
     - 20 ns on ``los``
     - The receive side of the lane (alignment, decoder, expected sequence number, error level,
       received INIT, words on their way into the core) is cleared, and the lane goes to START
       or stays in DISABLED
     - ``rxd`` and ``rxclk`` of that lane are ignored. The transmit side keeps sending the START
       sequence
   * - SPI reset
     - ``spi_cs_n`` high, or ``rst_n`` low and then until ``spi_cs_n`` has been high
     - 100 ns
     - The SPI bit counter and shift register are cleared
     - ``spi_sclk`` and ``spi_mosi`` are ignored and ``spi_miso`` is low. A write that has
       reached its 40th rising edge is still carried out

After chip reset the transmitters start within 8 lane cycles of ``rst_n`` rising, beginning
with INIT. You can start an SPI transfer at any time after ``rst_n`` has risen. A transfer that
overlaps ``rst_n`` low is lost. It writes no register, whatever its remaining ``spi_sclk``
edges carry, and ``spi_miso`` stays low until ``spi_cs_n`` has gone high and fallen again. A lane whose
receive reset has ended accepts symbols from the next ``rxclk`` edge and needs a comma before it
decodes anything.

Loss of signal and lane disable together leave the lane in DISABLED. Loss of signal while a
lane drains for a disable takes it out of RUN, so it discards its held frames and enters
DISABLED.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - SPI write to a counter register and an increment of one of its counters in the same
       core cycle
     - The write wins and the increment is lost.
   * - Event setting an IRQ_STATUS bit and a write of 1 to the same bit in the same core cycle
     - The set wins and the bit stays 1.
   * - Counter increment in the core cycle in which a read takes its value
     - The read returns the value before the increment.
   * - ROUTE write during a frame copy
     - The copy keeps the entry read at its start.
   * - CONTROL write clearing a lane enable while ``dist`` writes a frame into that lane
     - The frame is completed and sent, and no further frame is given to the lane.
   * - CONTROL write clearing a lane's bit in the core cycle in which the lane would enter RUN
     - The disable wins. The lane enters DISABLED and discards any held frames.
   * - CONTROL write setting a lane's bit while the lane's ``los`` is high
     - The lane enters START with start number 1 and sends the START sequence. Its receive
       side stays in reset until two ``rxclk`` rising edges after ``los`` falls, and the lane
       starts after that.
   * - SPI reset (``spi_cs_n`` rising) before the 40th rising edge of a CONTROL write
     - Nothing is written, and every lane keeps its state.
   * - Loss of signal on a disabled lane
     - The lane stays in DISABLED. STATUS[7:4] shows the pin, and no restart is counted.
   * - INIT words of the far end received before the lane's bit is set
     - Not recorded. The lane waits in START for the far end's next INIT after its
       receive side has left reset.
   * - Released frames ready at both input ports of the router
     - Frame by frame round robin, port A first after reset. A port whose head frame cannot be
       copied is passed over.
   * - Frames from both input ports for the same output VC
     - Copied one after the other, whole, in the round robin order.
   * - Good FCTs from both lanes of a port in the same core cycle
     - Lane 0's value is applied first and lane 1's is then checked against the new R_far. An
       older value is ignored without a count.
   * - ACK, NACK, INIT reply, FCT and frame word waiting at one word boundary
     - Sent in the order of section Word order at the transmitter. A newer ACK or NACK request
       replaces an unsent one.
   * - NACK and replay timeout at once
     - One resend, from the NACK's number.
   * - ACK freeing frames while a resend is running
     - The frames that the resend has not reached are skipped, and a frame that is being sent
       is finished (section Replay).
   * - Link reset and a frame copy from ``reseq`` to the router
     - The copy finishes. ``reseq`` has cleared at the link reset, so an FCT sent during the copy
       carries R = 0.
   * - Link reset and ``dist`` writing a frame into a replay buffer
     - The write finishes, then the frame is discarded with the other held frames.
   * - Lane entering RUN in the core cycle in which ``dist`` starts a frame
     - The frame is held to the limit that applied before the entry, and the 256-word limit
       stays open for the next frame.
   * - Both lanes of a port entering RUN in the same core cycle
     - One link reset, if the latest INIT of either lane had link_reset = 1.
   * - Lane entering RUN with link_reset = 1 while the other lane is in RUN
     - Link reset, and the other lane is sent back to START.
   * - Second lane entering RUN with link_reset = 1 after a link reset, before a good INIT
       with link_reset = 0, an SDF or an FCT with link_reset = 0 has been received
     - No second link reset. The lane stays in RUN, also when it enters one core cycle after
       the lane that asked, and sends no frame until the discard has finished.
   * - Frames with the same link sequence number on both lanes
     - Both are written into their lane FIFOs. The first good EDF to reach ``reseq`` commits
       its frame, and the other frame is rolled back and counted as dropped. If both EDFs
       arrive in the same core cycle, the order is free, and exactly one frame is committed.
   * - Lane leaving RUN while ``reseq`` writes its frame
     - The frame is rolled back without a count, and the words of that lane up to its next
       SDF are ignored.
   * - Commit of the frame for slot R and expiry of the skip timeout in the same core cycle
     - The commit wins and nothing is skipped.
   * - Lane entering RUN and expiry of its hold limit in the same cycle
     - Entry to RUN wins and the held frames are kept.
   * - CONTROL write whose 40th rising edge comes after ``rst_n`` rises but before the core
       domain has left chip reset (two ``core_clk`` rising edges later), which can happen only
       while ``core_clk`` is stopped
     - The write is lost, because the SPI holding registers take the core reset. CONTROL
       stays 0 and every lane stays in DISABLED.
   * - CONTROL write that takes effect in the first core cycles after the core domain has
       left chip reset
     - Each lane has already moved to DISABLED. Every lane whose bit is set enters START with
       start number 1, as after any later write.
   * - Chip reset with lanes enabled
     - CONTROL returns to 0 and every lane to DISABLED, and the frames in the chip are lost.
       A far lane in RUN goes back to START when it receives INIT with ack_valid 0.

The chip testbench's runs ``reset_values`` and ``start_disabled`` test the register reset
values, and the lanes and pads before the first CONTROL write after each reset at its minimum
length. Of the outcomes above, they test those of a CONTROL write before and just after the
core domain leaves chip reset, a CONTROL write while ``los`` is high, a CONTROL write cut by an
SPI reset, a loss of signal on a disabled lane and a chip reset with lanes enabled. A CONTROL
write in the cycle of a lane's entry to RUN rests on the RTL alone. Of the far end's INIT words
before the write, only their effect on the first INIT after it (ack_valid 0) is checked.


Test mode
=========

With ``test_mode`` and ``scan_en`` high the chip is in shift mode. The ``core_clk`` pad clocks
all flops through the test clock multiplexers, and each asynchronous reset comes straight from
``rst_n``, which you must hold high during shift. Lane enables, ``los`` and ``spi_cs_n`` have
no effect on any reset in test mode. While ``scan_en`` is high the lane data inputs are held
low inside the core, so that their changes reach no capture flop during shift; the scan inputs
below are taken ahead of that gate. Four scan chains run between these pads:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Chain
     - Scan in
     - Scan out
   * - 0
     - ``a0_rxd[0]``
     - ``a0_txd[0]``
   * - 1
     - ``a1_rxd[0]``
     - ``a1_txd[0]``
   * - 2
     - ``b0_rxd[0]``
     - ``b0_txd[0]``
   * - 3
     - ``b1_rxd[0]``
     - ``b1_txd[0]``

The scan outputs are selected onto the ``txd[0]`` pads while ``test_mode`` is high. The chain
lengths follow from scan insertion and are not known yet.
